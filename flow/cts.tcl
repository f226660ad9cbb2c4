# Clock tree and timing repair

set checkpoint $::env(BUILD)/$::env(DESIGN)/place/place.odb
source flow/open.tcl

# Estimate clock wires on their own layers
# The platform's clock wire model is 51 ohm/um, nearly three times M4 and M5, which overstates insertion and hold.
set_wire_rc -clock -layers $::env(ROUTING_CLOCK_LAYERS)
set_dont_use $::env(TIMING_DONT_USE)

# Take the memory clock pins off the clock net
# Left on, the tree builder gives the memories a macro tree of their own, clocked well apart from the flops.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found 0
  foreach pin $::env(CTS_MEMORY_CLOCK_PIN) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
    incr found
  }
  if {!$found} {
    error "cts: [$inst getName] has none of the clock pins $::env(CTS_MEMORY_CLOCK_PIN)"
  }
}
puts "cts: [expr {[llength $memory_clocks] / 2}] memory clock pins held out of the tree"

# Build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# Time against the built tree, with port budgets from the mean register arrival
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock [lindex [all_clocks] 0]
set mean [mean_clock_arrival $clock slow]

# Add the level's own trunk and branches
if {[file exists flow/$design.cts.tcl]} { source flow/$design.cts.tcl }

# Find the leaf buffers of the ungated tree and their arrival at the slow corner
proc first_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc buffered_from {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set flop [first_flop $net]
  if {$flop eq "" || ![buffered_from $net [lindex $memory_clocks 1]]} continue
  set arrival [::clock_arrival::at_vertex [lindex [$flop vertices] 0] rise 1]
  lappend leaves $net [sta::time_sta_ui [dict get $arrival [get_name $clock] slow]] {*}[$inst getLocation]
}

# Give each memory a clock buffer of its own, fed from the level above the leaf nearest in time and place
# A memory clock pin loads 25 fF and has 50 ps of hold on every input, so a shared leaf clocked it 45 ps late.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_MEMORY_BUFFER)]
foreach {iterm root} $memory_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach {net arrival x y} $leaves {
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $mean) + $::env(CTS_MEMORY_PS_PER_UM) * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      lassign [list $net $cost $arrival $distance] best best_cost best_arrival best_distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the tree for [[$iterm getInst] getName]"
  }
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set source [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  set name [string map {\\ "" [ "" ] "" . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName] clocked by [$buffer getName] from [$source getName], leaf at [format %.1f $best_arrival] ps against a mean of [format %.1f $mean] ps"
}
global_connect
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts "cts: insertion at $corner [format %.1f [mean_clock_arrival $clock $corner]] ps before repair"
}

# Pad the root up to the common insertion
# A smaller level reaches its registers before the common target, so buffers go in at the clock pin, where they delay
# every register alike. The last one is sized to land closest to the target. The target is raised by what the routed
# tree gained on this estimate last time.
set root_bterm [$block findBTerm $::env(CTS_ROOT_PORT)]
lassign [$root_bterm getFirstPinLocation] found root_x root_y
set root_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
set target [expr {$::env(CTS_INSERTION) + $::env(CTS_ROUTED_OFFSET)}]
set tolerance $::env(CTS_INSERTION_TOLERANCE)
set insertion [mean_clock_arrival $clock slow]
set pads 0
while {$target - $insertion > $tolerance} {
  insert_buffer -net [[$root_bterm getNet] getName] -buffer_cell [lindex $::env(CTS_PAD_BUFFERS) end] \
    -location $root_location -buffer_name clkpad_$pads -net_name clkpad_net_$pads
  foreach iterm [[$root_bterm getNet] getITerms] {
    set pad [$iterm getInst]
  }
  estimate_parasitics -placement
  set trial [mean_clock_arrival $clock slow]

  # Size the last pad
  if {$target - $trial <= $tolerance} {
    set best [[$pad getMaster] getName]
    foreach master [lrange $::env(CTS_PAD_BUFFERS) 0 end-1] {
      $pad swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set sized [mean_clock_arrival $clock slow]
      if {abs($target - $sized) < abs($target - $trial)} {
        lassign [list $master $sized] best trial
      }
    }
    $pad swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
  }

  # Take the pad out again where even its smallest size lands farther from the target than no pad
  if {abs($target - $trial) >= abs($target - $insertion)} {
    set pad_net [[$pad findITerm Y] getNet]
    set root_net [$root_bterm getNet]
    foreach iterm [$pad_net getITerms] {
      if {[$iterm getInst] eq $pad} continue
      $iterm disconnect
      $iterm connect $root_net
    }
    puts "cts: root pad [$pad getName] would land at [format %.1f $trial] ps, farther from $target ps than [format %.1f $insertion] ps, so it is taken out"
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    estimate_parasitics -placement
    break
  }
  puts "cts: root pad [$pad getName] ([[$pad getMaster] getName]) adds [format %.1f [expr {$trial - $insertion}]] ps, insertion [format %.1f $trial] ps against $target ps"
  set insertion $trial
  incr pads
}
foreach corner $::env(CORNERS) {
  puts "cts: insertion at $corner [format %.1f [mean_clock_arrival $clock $corner]] ps with $pads root pads"
}

# Restitch the chains in clock tree order
# Stitched by location, nearly every shift link that needed a hold buffer joined flops on different leaves, where the
# derate on the unshared part of the two clock paths costs up to 20 ps at FF. A depth-first walk of the tree keeps links
# within a leaf or between close branches, and branches are taken latest first so that the skew of a link helps hold.
set arrival [dict create]
foreach domain_clock [all_clocks] {
  lassign [::clock_arrival::measure $domain_clock] name pins means
  dict for {pin corners} $pins {
    dict set arrival [string map {\\ ""} [get_full_name [$pin instance]]] [dict get $corners slow]
  }
}

proc flop_arrival {inst} {
  global arrival
  set key [string map {\\ ""} [$inst getName]]
  return [expr {[dict exists $arrival $key] ? [dict get $arrival $key] : 0.0}]
}

proc walk_tree {net} {
  global cursor
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [$output getNet]
        }
      }
    }
  }

  # Take the leaf's own flops nearest first from the end of the chain so far
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    foreach inst $flops position [lsearch -all $flops *] {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        lassign [list $position $distance] best best_distance
      }
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    set cursor [$inst getLocation]
  }

  # Then each branch, latest first
  set keyed {}
  foreach branch $branches {
    set total 0.0
    set count 0
    foreach inst [branch_flops $branch] {
      set total [expr {$total + [flop_arrival $inst]}]
      incr count
    }
    if {$count} {
      lappend keyed [list [expr {$total / $count}] $branch]
    }
  }
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    lappend order {*}[walk_tree [lindex $item 1]]
  }
  return $order
}

proc branch_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[branch_flops [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc nearest_flop {flops bterm skip} {
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set best -1
  set best_distance 0
  foreach inst $flops position [lsearch -all $flops *] {
    if {[$inst getName] in $skip} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      lassign [list $position $distance] best best_distance
    }
  }
  return $best
}

# Find the flop whose data input a flop's output reaches through buffers and inverters alone
proc data_follower {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set old_links {}
foreach domain [lsort -unique [dict values $::env(SCAN_CHAINS)]] {
  set chains {}
  foreach {index chain_domain} $::env(SCAN_CHAINS) {
    if {$chain_domain eq $domain} {
      lappend chains $index
    }
  }

  # Walk the domain's tree from its port
  set cursor [[$block findBTerm $domain] getFirstPinLocation]
  set cursor [lrange $cursor 1 2]
  set flops [walk_tree [[$block findBTerm $domain] getNet]]

  # Keep each synchronizer's second stage right behind its first
  # The first stage's QN reaches the second stage's D through an inverter, and after the tree's repairs through
  # buffers as well, so a first stage whose second is not found stops the stage rather than end a chain there.
  set seconds {}
  set firsts {}
  foreach inst $flops {
    if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]]} {
      set second [data_follower $inst]
      if {$second eq ""} {
        error "cts: synchronizer stage [$inst getName] has no second stage"
      }
      dict set seconds [$inst getName] $second
      lappend firsts [$inst getName]
    }
  }
  set moved [lmap second [dict values $seconds] {$second getName}]
  set kept {}
  foreach inst $flops {
    if {[$inst getName] in $moved} continue
    lappend kept $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend kept [dict get $seconds [$inst getName]]
    }
  }
  set flops $kept
  set synchronizers [concat $firsts $moved]

  # Begin and end each chain at the flops nearest its scan pins
  set starts [dict create]
  set ends [dict create]
  foreach index $chains {
    set position [nearest_flop $flops [$block findBTerm "scan_out\[$index\]"] $synchronizers]
    dict set ends $index [lindex $flops $position]
    set flops [lreplace $flops $position $position]
    set position [nearest_flop $flops [$block findBTerm "scan_in\[$index\]"] $synchronizers]
    dict set starts $index [lindex $flops $position]
    set flops [lreplace $flops $position $position]
  }

  set count [llength $flops]
  set start 0
  foreach index $chains part [lsearch -all $chains *] {
    set end [expr {($part + 1) * $count / [llength $chains] - 1}]
    if {[[lindex $flops $end] getName] in $firsts} {
      incr end
    }
    set members [list [dict get $starts $index] {*}[lrange $flops $start $end] [dict get $ends $index]]
    set start [expr {$end + 1}]

    # Find the net that the scan input reaches the chain on, through the port buffers
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set searching 1
    while {$searching} {
      set searching 0
      foreach iterm [$previous getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} {
          set previous [[$load findITerm Y] getNet]
          set searching 1
          break
        }
      }
    }

    # Find the pin that takes the last flop's output to the scan output
    set tail [$block findBTerm "scan_out\[$index\]"]
    set net [$tail getNet]
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set tail [$driver findITerm A]
      set net [$tail getNet]
    }

    foreach inst $members {
      set shift_input [$inst findITerm SI]
      if {[$shift_input getNet] ne "NULL"} {
        lappend old_links [[$shift_input getNet] getName]
        $shift_input disconnect
      }
      $shift_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    lappend old_links [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
    puts "cts: chain $index ($domain) restitched in tree order, [llength $members] flops"
  }
}
# Remove the buffers of the old links that nothing reads now
# They go through the resizer, because cells destroyed in the database stay in its graph and stop repair_design.
set unread {}
foreach name [lsort -unique $old_links] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[lsearch -exact $unread [[$iterm getInst] getName]] < 0} {
        incr readers
      }
    }
    if {$readers || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    lappend unread [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}
if {[llength $unread]} {
  estimate_parasitics -placement
  remove_buffers {*}$unread
}
puts "cts: [llength $unread] buffers of the old links removed"
estimate_parasitics -placement

# Place the tree buffers
detailed_placement
estimate_parasitics -placement

# Repair slew and capacitance with the scan enable free
# The functional constraints hold the scan enable low, and the repairs pass over a constant net, so its case analysis is
# lifted here. That buffers the enable tree.
unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Repair setup in functional mode
set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
repair_timing -setup -setup_margin $::env(TIMING_SETUP_MARGIN) -repair_tns 100

# Repair hold in shift mode, then in functional mode
# With the enable left free, the repair spent itself on the scan enable pins, which both modes hold constant, and left
# shift links 11 ps short at FF on the slice.
set_case_analysis 1 [get_ports $::env(TIMING_CASE_PORTS)]
repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -setup_margin $::env(TIMING_SETUP_MARGIN)
set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -setup_margin $::env(TIMING_SETUP_MARGIN)

# Legalize, first moving the repairs' cells off any hardened partition (flow/partitions.tcl)
source flow/partitions.tcl
move_off_partitions cts
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_DIR)/cts.odb

source flow/report.tcl
