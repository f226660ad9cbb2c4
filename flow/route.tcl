# Detailed route and fill

set checkpoint $::env(BUILD)/$::env(DESIGN)/grt/grt.odb
source flow/open.tcl
set out $::env(STAGE_DIR)

# Fill every gap in the rows
# Fill ahead of the router, so that a fill error stops the stage before the long routing step. Every threshold voltage
# needs fillers of its own, because the placer matches each gap to the implant of the cells beside it.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Route
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log \
  -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 1 -verbose 1
dict set metrics drc [drt::detailed_route_num_drvs]
puts "route: [dict get $metrics drc] violations left by the router"

# Save the database ahead of extraction, which drops the router's patches
write_db $out/final.odb

# Extract and read the parasitics at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/route.spef
}

# Read the constraints again on the extracted wires, as sign-off does, and then the wires for the constraints' loads
# The port reference is then the register nearest the mean of the extracted tree, not of a tree without wires.
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/route.spef
}

set parasitics extracted
source flow/report.tcl
