# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
  global clock_port_of
  set start $net
  while {![info exists clock_port_of($net)]} {
    set found ""
    foreach bterm [$net getBTerms] {
      set found [$bterm getName]
    }
    if {$found ne ""} {
      set clock_port_of($net) $found
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock of [$start getName] passes through $master"
    }
  }
  return $clock_port_of($net)
}

# Remove a driver, and the drivers behind it, once nothing reads its output
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} return
  set readers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0 || $driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

# Group the scan flops by clock port
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
}

# Order each domain along a serpentine of horizontal bands
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
foreach domain [dict keys $domains] {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  dict set domains $domain $ordered
}

# Find the flop whose data input a flop's output reaches through buffers and inverters alone
proc follower {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Keep each synchronizer's second stage right behind its first, so that the first stage feeds nothing else
foreach domain [dict keys $domains] {
  set followers {}
  foreach inst [dict get $domains $domain] {
    if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]]} {
      set second [follower $inst]
      if {$second eq ""} {
        error "scan: synchronizer stage [$inst getName] has no second stage"
      }
      dict set followers [$inst getName] $second
    }
  }
  set moved [lmap second [dict values $followers] {$second getName}]
  set kept {}
  foreach inst [dict get $domains $domain] {
    set name [$inst getName]
    if {$name in $moved} continue
    lappend kept $inst
    if {[dict exists $followers $name]} {
      lappend kept [dict get $followers $name]
    }
  }
  dict set domains $domain $kept
  dict set first_stages $domain [dict keys $followers]
}

# Cut each domain into its chains and stitch them
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
foreach domain [dict keys $domains] {
  set chains {}
  foreach {index chain_domain} $::env(SCAN_CHAINS) {
    if {$chain_domain eq $domain} {
      lappend chains $index
    }
  }
  if {[llength $chains] == 0} {
    error "scan: no chain is set for the [llength [dict get $domains $domain]] flops of $domain"
  }
  set flops [dict get $domains $domain]

  # Take the flop nearest each scan output out of the serpentine to end that chain
  # A chain cut from the serpentine ends in the middle of the core, and its last flop would drive the
  # whole way to the scan pin, so the wire would eat the output budget of the port.
  set synchronizers [dict get $first_stages $domain]
  foreach first $synchronizers {
    lappend synchronizers [[follower [$block findInst $first]] getName]
  }
  set ends [dict create]
  foreach index $chains {
    lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found pin_x pin_y
    set best -1
    set best_distance 0
    foreach inst $flops position [lsearch -all $flops *] {
      if {[$inst getName] in $synchronizers} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    dict set ends $index [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }

  set count [llength $flops]
  set start 0
  foreach index $chains part [lsearch -all $chains *] {
    set end [expr {($part + 1) * $count / [llength $chains] - 1}]
    if {[[lindex $flops $end] getName] in [dict get $first_stages $domain]} {
      incr end
    }
    set members [lrange $flops $start $end]
    lappend members [dict get $ends $index]
    set start [expr {$end + 1}]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unread $old

    puts "scan: chain $index ($domain) [llength $members] flops"
    puts $report "$index $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report
