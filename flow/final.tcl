# GDS, netlist and parasitics

set checkpoint $::env(BUILD)/$::env(DESIGN)/$::env(FINAL_FROM)/final.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set out $::env(STAGE_DIR)

# Rename cells that share their name with a net, and save the hand-off database
# Placement used to name the scan enable split buffers after their nets, which netlist readers reject.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}

# Bring the grid's via stacks within the maximum metal widths (flow/grid_vias.tcl)
# The new metal lies inside the old, so no signal wire needs a new route. A database built on the current grid
# script has none to mend.
source flow/grid_vias.tcl
grid_vias::grid_vias fix
write_db $out/final.odb

# Write the netlist, constraints and DEF before extraction touches the wires
write_verilog $out/final.v
write_sdc -no_timestamp $out/final.sdc
write_def $out/final.def
puts "final: netlist, constraints and DEF written"

# Stream the GDS from the platform's cell layouts
# The fake memories have no layout, so they stay empty cells for the decks to treat as black boxes.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set layouts {}
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT ""} $vt]
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend layouts $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach macro $::env(SYNTH_MACROS) {
  lappend lefs $platform/lef/$macro.lef
}
lappend lefs {*}$::env(BLOCK_LEFS)
puts [exec $::env(PYTHON_EXE) flow/stream_gds.py $out/final.def $out/final.gds --design $design \
  --tech $platform/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$layouts {*}$::env(FINAL_BLOCK_GDS) \
  --allow-empty $::env(FINAL_EMPTY_CELLS)]

# Extract and write the parasitics of each corner
# The kit has one set of extraction rules, so the three files hold the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast typical} {
  write_spef $out/${design}_$corner.spef
}
puts "final: parasitics written"

# Draw the routed layout
puts [exec $::env(PYTHON_EXE) flow/layout_image.py $out/final.gds $out/$design.png \
  --layers $platform/KLayout/asap7.lyp]
