# Late change: tag-fetch pins, NoC budget and repair

set checkpoint $::env(ECO_START)
set clock_tree_built 1
source flow/open.tcl
source flow/eco_ports.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(TIMING_DONT_USE)
set out $::env(STAGE_DIR)
set metrics [dict create design $design]

# Record the start placement and connections
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set start [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Hold every clock cell where it is
set clock_start [clock_cells $block]
foreach name [dict keys $clock_start] {
  [$block findInst $name] setDoNotTouch 1
}
puts "eco: [dict size $clock_start] clock cells held"

# Open a routed start for incremental work
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Time the base with the new budgets on its own extracted parasitics
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file dirname $checkpoint]/${design}_$corner.spef
  }
  report_port_slacks base
  remove_fillers
  global_route -start_incremental
}

# Take out the repeaters that the base's repair round put on tag-fetch pin nets
# A repeater stands midway between a north pin and its cell, so after the move it would pull the net back north.
# Its other net joins the pin net, and the repair below sees the pin net whole.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match pin_repeater_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set pin_net ""
  foreach net [list $input $output] {
    foreach bterm [$net getBTerms] {
      if {[string match tf_axi_* [$bterm getName]]} {
        set pin_net $net
      }
    }
  }
  if {$pin_net eq ""} continue
  set other [expr {$pin_net eq $input ? $output : $input}]
  set terms {}
  foreach iterm [$other getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend terms $iterm
    }
  }
  odb::dbInst_destroy $inst
  $pin_net setDoNotTouch 0
  foreach iterm $terms {
    $iterm disconnect
    $iterm connect $pin_net
  }
  $pin_net setDoNotTouch 1
  if {[$other getWire] ne "NULL"} {
    odb::dbWire_destroy [$other getWire]
  }
  odb::dbNet_destroy $other
  incr bypassed
}
puts "eco: $bypassed repeaters taken off tag-fetch pin nets"

# Move the tag-fetch pins from the north edge to the same stretch of the south edge
# Each pin keeps its x, layer and size, so the bus keeps its order and spacing.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pin_nets {}
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match tf_axi_* [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set width [expr {[$box getDX] / double($dbu)}]
    set height [expr {[$box getDY] / double($dbu)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$die yMin] / double($dbu) + $height / 2}]
    place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] -location [list $x $y] \
      -pin_size [list $width $height] -force_to_die_boundary
    incr moved
  }
  if {[$bterm getNet] ne "NULL"} {
    lappend pin_nets [$bterm getNet]
  }
}
puts "eco: $moved tf_axi_ pins moved to the south edge"

# Tear up the pin nets and reconnect them, so that the incremental router takes them again
# The pin nets are dont_touch from placement, and odb refuses to reconnect a dont_touch net, so the mark is lifted
# around the reconnection.
foreach net $pin_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch 0
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  $net setDoNotTouch 1
}

# Route an unrouted start whole, and time the moved pins with the new budgets on its routes
# On a routed start the repair times against the base's parasitics, which the moved pin nets keep until they are
# routed again. The fence holds their cells equally far from both pin sites, so those parasitics stand close.
if {!$routed} {
  set_global_routing_layer_adjustment [join $::env(ROUTING_LAYERS) -] $::env(GRT_LAYER_ADJUSTMENT)
  global_route -congestion_iterations $::env(ECO_GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file $out/congestion_start.rpt
  estimate_parasitics -global_routing
  report_port_slacks eco
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair what fails, setup in functional mode and hold with the scan enable free
foreach step $::env(ECO_REPAIR) {
  switch $step {
    design {
      unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
      repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
      set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
    }
    setup {
      if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin $::env(TIMING_SETUP_MARGIN)
      }
    }
    hold {
      unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
      if {[sta::worst_slack_cmd min] < 0} {
        repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -setup_margin $::env(TIMING_SETUP_MARGIN)
      }
      set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
    }
    default {
      error "eco: unknown repair step $step"
    }
  }
}

# Legalize the new and resized cells alone
# Every start cell is locked, so that the legalizer cannot shift its neighbours to make room.
if {!$routed} {
  global_route -start_incremental
}
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
check_placement -verbose

# Tear up every net whose pins changed, so that the router takes it whole
# A repair leaves pieces of the old wire at a new or resized cell, which the router can't join to the new pin shapes.
set torn 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
puts "eco: $torn nets with changed pins torn up"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

# Count the overflow that the incremental route left
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set handle [open $out/congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
dict set metrics overflow $overflow
puts "eco: $overflow congested edges after the incremental route"

# Check that the clock trees are as they were
set clock_end [clock_cells $block]
set changed {}
dict for {name cell} $clock_start {
  if {![dict exists $clock_end $name] || [dict get $clock_end $name] ne $cell} {
    lappend changed $name
  }
}
foreach name [dict keys $clock_end] {
  if {![dict exists $clock_start $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "eco: [llength $changed] clock cells changed: [lrange $changed 0 9]"
}
puts "eco: [dict size $clock_end] clock cells unchanged"

# Count the cells that the repair added, removed or resized
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict set metrics cells_added $added
dict set metrics cells_resized $resized
dict set metrics cells_removed $removed
puts "eco: $added cells added, $removed removed and $resized resized by the repair"

write_guides $out/route.guide
write_db $out/eco.odb

# Write the figures
set handle [open $out/metrics.txt w]
dict for {key value} $metrics {
  puts $handle "$key $value"
}
close $handle

# Time an unrouted start on its new global routes
# A routed start is timed after its detailed route, on extracted parasitics.
if {!$routed} {
  estimate_parasitics -global_routing
  report_port_slacks eco
  write_port_paths $out
}
