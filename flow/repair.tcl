# Timing repair on the routed database

# Start from the routed database, or from the one that sign-off judged when its parasitics are given
set signoff_parasitics [expr {[info exists ::env(PARASITICS_FROM)] && $::env(PARASITICS_FROM) ne ""}]
set checkpoint $::env(BUILD)/$::env(DESIGN)/[expr {$signoff_parasitics ? "final" : "route"}]/final.odb
source flow/open.tcl
set_dont_use $::env(TIMING_DONT_USE)
set out $::env(STAGE_DIR)
file delete -force $out/eco.odb
set case_ports [get_ports $::env(TIMING_CASE_PORTS)]
define_process_corner -ext_model_index 0 X

# Pick the parasitics that judge the routed database
# PARASITICS_FROM names the parasitics folder of a sign-off run, whose files are named by the kit's corners. Without
# it the route stage's extraction is read. Extraction in this session rewrites the routed wires and drops the router's
# patches, and the first version of this stage, which extracted here before its edits, left 898,473 violations
# to the router, so the stage extracts only after the new routes are saved.
set spefs [dict create]
foreach corner $::env(CORNERS) {
  if {$signoff_parasitics} {
    dict set spefs $corner $::env(PARASITICS_FROM)/[dict get $corner_names $corner].spef
  } else {
    dict set spefs $corner $::env(BUILD)/$design/route/route.spef
  }
  if {![file exists [dict get $spefs $corner]]} {
    error "repair: no parasitics at [dict get $spefs $corner]"
  }
  puts "repair: $corner parasitics from [dict get $spefs $corner]"
}

# Read the wires, then the constraints, whose port references are taken on those wires as in sign-off
# Each file is read with its own hierarchy divider.
proc read_wires {spefs} {
  dict for {corner path} $spefs {
    set divider /
    set handle [open $path]
    while {[gets $handle line] >= 0 && ![regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {}
    close $handle
    sta::set_path_divider $divider
    read_spef -corner $corner $path
    sta::set_path_divider /
  }
}

read_wires $spefs
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_wires $spefs

# Worst setup and hold of each mode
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

proc show {label slacks} {
  set words {}
  dict for {key value} $slacks {
    lappend words "$key [format %.1f $value]"
  }
  puts "repair: $label: [join $words {, }]"
}

set before [worst_slacks]
show "routed" $before
set missed 0
dict for {key value} $before {
  if {[string match setup_shift_* $key]} continue
  if {$value < [expr {[string match setup_* $key] ? $::env(TIMING_SETUP_MARGIN) : $::env(TIMING_HOLD_MARGIN)}]} {
    set missed 1
  }
}
if {!$missed} {
  puts "repair: setup and hold within their margins, database passed on unchanged"
  file copy -force $checkpoint $out/final.odb
  set parasitics extracted
  source flow/report.tcl
  exit
}
set start [clock milliseconds]

# Record each cell and the pins of each net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  return [lsort $pins]
}

# Find the nets of the clock trees, from each clock port through buffers, inverters and clock gates
proc clock_net_names {} {
  global block
  set names [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $names [$net getName]]} continue
    dict set names [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $names]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
foreach name [clock_net_names] {
  dict set clock_nets $name 1
}

# Free the gaps that the fillers took, and follow the edits in the global router
set count [llength [$block getInsts]]
remove_fillers
puts "repair: [expr {$count - [llength [$block getInsts]]}] fillers removed"
set_global_routing_layer_adjustment [join $::env(ROUTING_LAYERS) -] $::env(GRT_LAYER_ADJUSTMENT)
global_route -start_incremental

# Repair hold in shift mode, then in functional mode, and setup last
# The resizer estimates the nets that it changes, and the extraction after the new routes judges them.
set_case_analysis 1 $case_ports
repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -setup_margin $::env(TIMING_SETUP_MARGIN)
set_case_analysis 0 $case_ports
repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -setup_margin $::env(TIMING_SETUP_MARGIN)
repair_timing -setup -setup_margin $::env(TIMING_SETUP_MARGIN)

# Place the new and resized cells in the gaps, with every unchanged cell locked
# Resized cells stay free, since a larger one must be able to move off its neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the new, resized and removed cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [dict get $masters $name]]} {
    incr removed
  }
}
puts "repair: $added cells added, $resized resized, $removed removed"

# Strip the wires of every net whose pins changed or moved
set stripped [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[dict exists $clock_nets $name]} {
    error "repair: clock net $name changed its pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set stripped $name 1
}
puts "repair: wires of [dict size $stripped] nets with changed pins stripped"

global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Save the edited database and the clock nets for the route
set handle [open $out/clock_nets.txt w]
puts $handle [join [dict keys $clock_nets] \n]
close $handle
write_db $out/eco.odb
puts "repair: edits took [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"
