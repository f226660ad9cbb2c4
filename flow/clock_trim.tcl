# Threshold-voltage trim of the clock leaves above port registers, on the repaired and routed database
#
# A port register whose clock the routed tree brings more than TRIM_WINDOW ps from the mean of the clock's registers,
# at any loaded corner, gets the leaf buffer that clocks it swapped to the next faster flavor of the same cell (late)
# or the next slower one (early): RVT, LVT, SLVT from slow to fast. The flavors share their layout but for the
# threshold implant, so the routed wires stand and only the GDS changes. A swap stands where it brings every port
# register on the leaf nearer the window than before, takes no other port register outside it, and leaves each mode's
# worst setup and hold at each corner at least min(its value before, the flow's margin); otherwise it is undone.
#
# The repair stage's last rounds reroute the windows that they work on, and their clock nets with them: top-19's
# first round took two balance pads out above a late port register, and its second and third rounds' routes left
# u_r_buffer.out_valid_reg (s_axi_rvalid) 30.5 ps after the mean at FF, outside the 30 ps of the port registers'
# clock check. No cell moves and no wire changes here, so this stage needs no route of its own.
#
# The parasitics are the last extraction of this database: the repair stage's own when it routed, else the route
# stage's. With TRIM_WINDOW empty the database passes unchanged.

set checkpoint $::env(BUILD)/$::env(DESIGN)/repair/final.odb
set clock_tree_built 1
source flow/open.tcl
set out $::env(STAGE_DIR)
set_dont_use $::env(TIMING_DONT_USE)
set case_ports [get_ports $::env(TIMING_CASE_PORTS)]
set window [expr {[info exists ::env(TRIM_WINDOW)] ? $::env(TRIM_WINDOW) : ""}]
set report $out/trim.txt
set handle [open $report w]
proc note {text} {
  puts "trim: $text"
  puts $::handle $text
}

if {$window eq ""} {
  note "no window set, database passed on unchanged"
  close $handle
  write_db $out/final.odb
  exit
}

# Pick the extraction that matches the repaired database
set repair_dir $::env(BUILD)/$design/repair
set repair_log $repair_dir/log.txt
if {![file exists $repair_log]} {
  error "trim: no repair log at $repair_log"
}
set text [read [set log [open $repair_log]]]
close $log
if {![regexp {repair: round 1 } $text]} {
  error "trim: $repair_log names no repair round"
}
set unchanged [expr {[regexp {database passed on unchanged} $text] && ![regexp {repair: round 2 } $text]}]
set spef [expr {$unchanged ? "$::env(BUILD)/$design/route/route.spef" : "$repair_dir/route.spef"}]
if {![file exists $spef]} {
  error "trim: no parasitics at $spef"
}
note "parasitics from $spef"
foreach corner $::env(CORNERS) {
  set divider /
  set spef_handle [open $spef]
  while {[gets $spef_handle line] >= 0 && ![regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {}
  close $spef_handle
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
set_propagated_clock [all_clocks]

# Worst setup and hold of each mode and corner
proc worst_slacks {} {
  global case_ports
  set slacks {}
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value $case_ports
    foreach corner $::env(CORNERS) {
      set scene [sta::find_scene $corner]
      lappend slacks setup_${mode}_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
      lappend slacks hold_${mode}_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
  }
  set_case_analysis 0 $case_ports
  return $slacks
}
proc show {slacks} {
  set words {}
  dict for {key value} $slacks {
    lappend words "$key [format %.1f $value]"
  }
  return [join $words {, }]
}

# A swap may not take a worst slack below its value before or the flow's margin, whichever is lower.
# The shift mode's setup is left out, as in the repair stage: its clock is slow.
proc slacks_hold {before after} {
  dict for {key value} $after {
    if {[string match setup_shift_* $key]} continue
    set margin [expr {[string match setup_* $key] ? $::env(TIMING_SETUP_MARGIN) : $::env(TIMING_HOLD_MARGIN)}]
    if {$value < min([dict get $before $key], $margin) - 0.05} {
      return 0
    }
  }
  return 1
}

source flow/port_registers.tcl
set clock [lindex [all_clocks] 0]
set ports [dict create]
dict for {name inst} [port_registers::find] {
  dict set ports [string map {\\ ""} $name] $inst
}
set before [worst_slacks]
note "clock [get_name $clock], [dict size $ports] port registers, window $window ps"
note "before: [show $before]"

# Offsets of the port registers from the mean, each a list of one value a corner
proc port_offsets {} {
  set offsets [port_registers::offsets $::clock]
  set kept [dict create]
  dict for {key inst} $::ports {
    if {[dict exists $offsets $key]} {
      dict set kept $key [dict get $offsets $key]
    }
  }
  return $kept
}
proc outside_count {offsets {skip {}}} {
  set count 0
  dict for {key values} $offsets {
    if {$key in $skip} continue
    if {[lindex [port_registers::worst $offsets [list $key]] 0] > $::window} { incr count }
  }
  return $count
}

# Group the registers outside the window by the leaf buffer that clocks them
set offsets [port_offsets]
set leaves [dict create]
set direction [dict create]
dict for {key values} $offsets {
  lassign [port_registers::worst $offsets [list $key]] worst
  if {$worst <= $window} continue
  set inst [dict get $ports $key]
  set leaf ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
  }
  set late [expr {[tcl::mathfunc::max {*}$values] > $window}]
  note [format "%s from %s ps of the mean, clocked by %s" $key [join [lmap value $values {format %+.1f $value}] " and "] \
    [expr {$leaf eq "" ? "no cell" : "[$leaf getName] ([[$leaf getMaster] getName])"}]]
  if {$leaf eq ""} continue
  dict lappend leaves [$leaf getName] $key
  dict set direction [$leaf getName] [expr {$late ? "faster" : "slower"}]
}
note "[outside_count $offsets] port registers outside the window"

# Port registers that each leaf clocks
proc leaf_registers {leaf} {
  set keys {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set key [string map {\\ ""} [[$iterm getInst] getName]]
    if {[dict exists $::offsets $key]} { lappend keys $key }
  }
  return $keys
}

set order {R L SL}
set swaps 0
dict for {name keys} $leaves {
  set leaf [$block findInst $name]
  set original [[$leaf getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $original -> stem flavor]} {
    note "$name: $original has no flavors to trim, left"
    continue
  }
  set index [lsearch $order $flavor]
  set step [expr {[dict get $direction $name] eq "faster" ? 1 : -1}]
  set members [leaf_registers $leaf]
  set start_worst [lindex [port_registers::worst $offsets $members] 0]
  set start_outside [outside_count $offsets $members]
  set kept ""
  for {set next [expr {$index + $step}]} {$next >= 0 && $next < [llength $order]} {incr next $step} {
    set master [[ord::get_db] findMaster $stem[lindex $order $next]]
    if {$master eq "NULL"} break
    $leaf swapMaster $master
    set trial [port_offsets]
    set trial_worst [lindex [port_registers::worst $trial $members] 0]
    set trial_outside [outside_count $trial $members]
    set after [worst_slacks]
    set fits [expr {$trial_worst < $start_worst && $trial_outside <= $start_outside && [slacks_hold $before $after]}]
    note [format "%s as %s: its %d port registers up to %.1f ps from the mean (%.1f before), %d others outside (%d before), %s" \
      $name [$master getName] [llength $members] $trial_worst $start_worst $trial_outside $start_outside [show $after]]
    if {$fits} {
      set kept [$master getName]
      set offsets $trial
      if {$trial_worst <= $window} break
    } else {
      break
    }
  }
  if {$kept ne ""} {
    $leaf swapMaster [[ord::get_db] findMaster $kept]
    incr swaps
    note "$name: $original swapped to $kept"
  } else {
    $leaf swapMaster [[ord::get_db] findMaster $original]
    note "$name: $original kept"
  }
}

set offsets [port_offsets]
set final_slacks [worst_slacks]
note "after: [show $final_slacks]"
note "$swaps leaf buffers swapped, [outside_count $offsets] port registers outside the window"
close $handle
write_db $out/final.odb
