# Global route

set checkpoint $::env(BUILD)/$::env(DESIGN)/cts/cts.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(TIMING_DONT_USE)
set out $::env(STAGE_DIR)

# Cells of the tree database, which GRT_LOCK_PLACED keeps in place through each legalization below
# Each legalization marks the nets of every cell that it touches, and the incremental route after it routes them
# again. On the top's tree database of run top-10, a legalization with no new cell changed the guides of 870 of
# 1,547 clock nets, and the stage's end read setup -45.7 ps and hold -28.3 ps at FF where its repairs had left
# +0.4 and +5.0 ps: the clock reached the port registers at other times than the repairs had seen.
set placed_masters [dict create]
foreach inst [$block getInsts] {
  dict set placed_masters [$inst getName] [[$inst getMaster] getName]
}

# Legalize, first moving new cells off any hardened partition (flow/partitions.tcl)
source flow/partitions.tcl
proc legalize {} {
  move_off_partitions grt
  global block placed_masters
  set locked {}
  if {$::env(GRT_LOCK_PLACED)} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set name [$inst getName]
      if {![dict exists $placed_masters $name] || [dict get $placed_masters $name] ne [[$inst getMaster] getName]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    puts "grt: [llength $locked] cells of the tree database locked"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Route with the level's layers and track reserve
set_global_routing_layer_adjustment [join $::env(ROUTING_LAYERS) -] $::env(GRT_LAYER_ADJUSTMENT)
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
file delete -force $out/congestion.rpt
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion \
  -congestion_report_file $out/congestion.rpt -verbose

# Split the clock nets whose pins the global routes give more than GRT_CLOCK_SLEW ps of slew at the typical corner
# (flow/clock_slew.tcl), at most three times, ahead of the port register moves, which then time the new tree
if {[info exists ::env(GRT_CLOCK_SLEW)] && $::env(GRT_CLOCK_SLEW) ne ""} {
  source flow/clock_slew.tcl
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set copies [clock_slew::split grt $::env(GRT_CLOCK_SLEW) typical]
    if {$copies} {
      legalize
    }
    global_route -end_incremental -congestion_report_file $out/congestion_clock_slew.rpt
    if {!$copies} break
  }
  estimate_parasitics -placement
}

# Repeat the clock nets whose pins, tree buffers' inputs as well as sinks, the global routes give more than
# GRT_CLOCK_TREE_SLEW ps of slew at the slow corner, once, ahead of the port register moves
# On run release-2 one feed of leaf buffers at the top, a BUFx16f 90 to 120 um from its leaves, routed at 355 ps, over
# the library's 320 ps, and no stage after the tree changes a clock net for slew. The slew that follows is printed.
if {[info exists ::env(GRT_CLOCK_TREE_SLEW)] && $::env(GRT_CLOCK_TREE_SLEW) ne ""} {
  source flow/clock_slew.tcl
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {[clock_slew::repeat grt $::env(GRT_CLOCK_TREE_SLEW) slow]} {
    legalize
  }
  global_route -end_incremental -congestion_report_file $out/congestion_clock_tree_slew.rpt
  estimate_parasitics -global_routing
  clock_slew::repeat grt_check $::env(GRT_CLOCK_TREE_SLEW) slow 0
  estimate_parasitics -placement
}

# Bring the port registers back to the mean of the routed tree
# The tree stage balances its registers on placement estimates, but the router takes parts of the long tree nets onto
# M2 and M3 and round u_order. On run top-8's tree, the leaf of the NoC master's ready registers, at the end of a 185 um
# branch along the south channel, came 25 ps (SS) and 36 ps (FF) after the mean, and the read buffer's leaf 73 and 81 ps.
# Those inputs have no minimum delay and their budget counts from a register at the mean, so hold needed more buffering
# than setup left (RSZ-0064). Each register on a port path that the route puts outside the window goes to a copy of the
# leaf buffer of the same clock and gate, within reach, whose registers the route clocks nearest the mean, within half
# the window.
if {[info exists ::env(GRT_PORT_WINDOW)] && $::env(GRT_PORT_WINDOW) ne ""} {
  estimate_parasitics -global_routing
  source flow/port_registers.tcl
  global_route -start_incremental
  port_registers::move grt $::env(GRT_PORT_WINDOW) $::env(GRT_PORT_REACH) $::env(GRT_PORT_LEAF_SIZE) ""
  global_route -end_incremental -congestion_report_file $out/congestion_port_registers.rpt

  # The copies load the nets that feed their leaves: resize those nets' drivers where port registers are still outside,
  # unless GRT_PORT_DRIVE is 0
  if {![info exists ::env(GRT_PORT_DRIVE)] || $::env(GRT_PORT_DRIVE)} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    port_registers::drive grt $::env(GRT_PORT_WINDOW)
    legalize
    global_route -end_incremental -congestion_report_file $out/congestion_port_drivers.rpt
  }

  # Pad the leaves of port registers that are still early, where GRT_PORT_PADS names the pad, the longest chain and
  # one pad's delay at each corner
  if {[info exists ::env(GRT_PORT_PADS)] && $::env(GRT_PORT_PADS) ne ""} {
    lassign $::env(GRT_PORT_PADS) pad_buffer pad_limit
    estimate_parasitics -global_routing
    global_route -start_incremental
    port_registers::pad grt $::env(GRT_PORT_WINDOW) $pad_buffer $pad_limit [lrange $::env(GRT_PORT_PADS) 2 end]
    legalize
    global_route -end_incremental -congestion_report_file $out/congestion_port_pads.rpt
  }

  # Estimate once from placement to clear the nets that the moves left marked, which stop the repairs (EST-0104)
  estimate_parasitics -placement

  # Count the port budgets from the register nearest the mean on the global routes, as sign-off does on its wires
  # The constraints chose their reference register on the tree stage's estimate when the stage opened.
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
}

# Repair slew and capacitance on the routed wires, with the scan enable free as after the tree
estimate_parasitics -global_routing
unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out/congestion_repair_design.rpt

# Repair setup in functional mode, after taking out the hold buffers that setup paths pay for and hold no longer needs
# The tree stage's hold repair buffers the port registers as it clocks them, and the port register moves above can
# take that need away.
set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
estimate_parasitics -global_routing
source flow/hold_trim.tcl
trim_hold_buffers grt [get_ports $::env(TIMING_CASE_PORTS)] $out
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100

# Repair hold in shift mode, then in functional mode
# With the enable left free, the repair spent itself on the scan enable pins, which both modes hold constant, and left
# shift links 11 ps short at FF on the slice.
set_case_analysis 1 [get_ports $::env(TIMING_CASE_PORTS)]
repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -setup_margin $::env(TIMING_SETUP_MARGIN)
set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -setup_margin $::env(TIMING_SETUP_MARGIN)
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt

# Repair slew once more on the final global routes
# The hold buffers and the reroutes after them left a few long nets over the library's slew limit (14 pins at up to
# 342 ps on the slice), which the first pass had not seen.
estimate_parasitics -global_routing
unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out/congestion_final.rpt

# The clock pins' worst slew at the typical corner on the final global routes
if {[info exists ::env(GRT_CLOCK_SLEW)] && $::env(GRT_CLOCK_SLEW) ne ""} {
  estimate_parasitics -global_routing
  dict set metrics clock_slew_typical [format %.1f [clock_slew::report grt typical]]
}

# Repair antennas where the rules find any
# The ASAP7 technology LEF carries no antenna rules, so this normally finds nothing.
check_antennas -report_file $out/antenna.txt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# Add up the planar overflow of the last route that left any
# The router writes its report only where an edge is congested, and always into the file named at the full route,
# so an incremental route after the repairs overwrites it only if it leaves congestion of its own. Each entry adds
# all layers of one direction at one grid edge.
set overflow 0
set edges 0
if {[file exists $out/congestion.rpt]} {
  set handle [open $out/congestion.rpt]
  foreach {match excess} [regexp -all -inline -line {overflow:(-?\d+)} [read $handle]] {
    incr overflow $excess
    incr edges
  }
  close $handle
}
dict set metrics overflow $overflow
puts "grt: planar overflow $overflow on $edges grid edges in the last congested route"

write_guides $out/route.guide
write_db $out/grt.odb

set parasitics global_routing
source flow/report.tcl
