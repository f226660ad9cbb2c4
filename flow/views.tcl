# Abstract views of a partition

set source $::env(VIEWS_FROM)

# Write the shift-mode constraints of the routed database, with the ports' drivers, as the final stage writes the functional ones
if {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) eq "shift"} {
  set checkpoint $::env(BUILD)/$::env(DESIGN)/final/final.odb
  set clock_tree_built 1
  source flow/open.tcl
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(STAGE_DIR)/$design.shift.sdc
  puts "views: $design shift-mode constraints from $::env(SDC_FUNC)"
  exit
}

set timing_model_views 1
switch $source {
  route {
    set checkpoint $::env(BUILD)/$::env(DESIGN)/final/final.odb
    set clock_tree_built 1
  }
  cts {
    set checkpoint $::env(BUILD)/$::env(DESIGN)/cts/cts.odb
    set clock_tree_built 1
  }
  default {
    set checkpoint $::env(BUILD)/$::env(DESIGN)/place/place.odb
  }
}
source flow/open.tcl

# Time this session's one corner from the routed parasitics, or from placement
# Each corner has a session of its own, since with several loaded every model gets the slow clock-to-output.
set corner $::env(CORNERS)
set final $::env(BUILD)/$::env(DESIGN)/final
if {$source eq "route"} {
  set_propagated_clock [all_clocks]
  read_spef $final/${design}_$corner.spef
} elseif {$source eq "cts"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(STAGE_DIR)/${design}_$corner.lib
puts "views: $design timing model at the $corner corner from the $source database"

# Write the outline, pins and blockages once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
  puts "views: $design abstract LEF"
}

# Gather the routed layout, netlist, parasitics and constraints
if {$corner eq "slow" && $source eq "route"} {
  foreach name [list final.gds final.v final.sdc {*}[glob -tails -directory $final ${design}_*.spef]] {
    file copy -force $final/$name $::env(STAGE_DIR)/[string map [list final $design] $name]
  }
  puts "views: $design layout, netlist, parasitics and constraints copied"
}
