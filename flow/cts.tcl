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

# Place the tree buffers
detailed_placement
estimate_parasitics -placement

# Repair slew and capacitance with the scan enable free
# The functional constraints hold the scan enable low, and the repairs pass over a constant net, so its case analysis is
# lifted here and for hold repair. That buffers the enable tree and brings the shift paths under hold repair.
unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Repair setup in functional mode
set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
repair_timing -setup -setup_margin $::env(TIMING_SETUP_MARGIN) -repair_tns 100

# Repair hold with the scan enable free
unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -setup_margin $::env(TIMING_SETUP_MARGIN)
set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_DIR)/cts.odb

source flow/report.tcl
