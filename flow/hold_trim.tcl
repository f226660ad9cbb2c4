# Removal of hold buffers that a setup path crosses and that the hold checks behind them no longer need

# Hold buffers stay where an earlier stage put them, while the tree, the port registers' leaves and the wires change
# after it, so a later stage can find a setup path paying for hold delay that no hold check needs any more. A buffer
# that repair_timing put in (named hold*) on a path within GRT_TRIM_SETUP ps of the setup margin goes only where the
# worst hold slack at its output, over both corners, keeps the hold margin after losing the buffer's late delay at
# the slow corner (its output's latest arrival less its input's), in both modes. This counts the slow corner's delay
# against the fast corner's slack, which is pessimistic there. Shift-mode slacks are read once before any buffer goes,
# so every earlier removal counts against each of them. The figures come from pin properties: a report through a pin
# leaves the pin in the timer's path filter, where the resizer then takes it for a constrained pin and keeps the
# buffer (RSZ-0097).

# The late delay of a buffer from its input pin to its output pin
proc buffer_delay {inst} {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set delay 0.0
  foreach edge {rise fall} {
    set from [get_property $input arrival_max_$edge]
    set to [get_property $output arrival_max_$edge]
    if {$from eq "" || $to eq ""} {
      error "hold_trim: no arrival at [get_full_name $inst]"
    }
    set delay [expr {max($delay, $to - $from)}]
  }
  return $delay
}

proc hold_slack {inst} {
  set slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    return ""
  }
  return $slack
}

# Take a buffer out by moving its loads onto its input net in the database, and estimate that net again
# On a routed database the resizer's removal merges the two nets' global routes, which stopped the repair round with
# GRT-0703 (no segment at a pin position); the incremental global route takes these edits as plain connections.
proc unbuffer {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  set input [[$db_inst findITerm A] getNet]
  set output [[$db_inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] || [$input isDoNotTouch]} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $db_inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $db_inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  est::estimate_parasitic_net [get_nets [$input getName]]
  return 1
}

proc trim_hold_buffers {stage case_ports out {method resizer}} {
  set candidates {}
  foreach inst [get_cells -quiet hold*] {
    if {![string match BUF* [get_property $inst ref_name]]} continue
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set slack [get_property $output slack_max]
    if {$slack >= $::env(TIMING_SETUP_MARGIN) + $::env(GRT_TRIM_SETUP)} continue
    lappend candidates [list $slack [get_full_name $inst]]
  }
  set candidates [lsort -real -index 0 $candidates]

  set shift_hold [dict create]
  set_case_analysis 1 $case_ports
  foreach entry $candidates {
    set name [lindex $entry 1]
    dict set shift_hold $name [hold_slack [get_cells $name]]
  }
  set_case_analysis 0 $case_ports

  set removed_delay 0.0
  set trimmed 0
  foreach entry $candidates {
    lassign $entry setup name
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1} {
      error "hold_trim: hold buffer $name is not a single cell"
    }
    set slack [hold_slack $cells]
    if {$slack eq ""} continue
    set delay [buffer_delay $cells]
    if {$slack - $delay < $::env(TIMING_HOLD_MARGIN)} continue
    set shift [dict get $shift_hold $name]
    if {$shift ne "" && $shift - $delay - $removed_delay < $::env(TIMING_HOLD_MARGIN)} continue
    if {$method eq "resizer"} {
      remove_buffers $name
    } elseif {![unbuffer $cells]} {
      puts "$stage: hold buffer $name kept, since a port or a dont_touch net is next to it"
      continue
    }
    if {[llength [get_cells -quiet $name]]} {
      puts "$stage: hold buffer $name kept, since the resizer refuses to remove it"
      continue
    }
    set removed_delay [expr {$removed_delay + $delay}]
    puts "$stage: hold buffer $name removed ([format %.1f $delay] ps) from a path at [format %.1f $setup] ps of setup\
      slack, with [format %.1f $slack] ps of hold slack"
    incr trimmed
  }
  puts "$stage: $trimmed of [llength $candidates] hold buffers on setup paths removed"
}
