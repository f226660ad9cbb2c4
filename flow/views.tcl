# Abstract views of a placed partition

set checkpoint $::env(BUILD)/$::env(DESIGN)/place/place.odb
set timing_model_views 1
source flow/open.tcl

# Write the timing model of this session's one corner
set corner $::env(CORNERS)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(STAGE_DIR)/${design}_$corner.lib
puts "views: $design timing model at the $corner corner"

# Write the outline, pins and blockages once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
  puts "views: $design abstract LEF"
}
