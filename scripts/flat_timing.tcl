# Flat timing across the hierarchy

# Run as: sta -no_init -exit scripts/flat_timing.tcl, with BUILD, CORNER (slow or fast), MODE (func or shift)
# and OUT set in the environment. Each corner runs in a session of its own, so that no corner's clock
# latency or parasitics leak into another's figures.
set build $::env(BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set tag "$mode.$corner"

# Stop on any missing input
proc require {path} {
  if {![file exists $path]} {
    puts "flat: FAIL missing $path"
    exit 1
  }
  return $path
}

# Read the cells and memories of the corner
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty [require $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${kit_corner}_nldm_$release]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty [require $platform/lib/NLDM/$macro.lib]
}

# Read the final netlists of the partitions and the top
foreach level {tcu_slice tcu_order tcu_top} {
  read_verilog [require $build/$level/final/final.v]
}
link_design tcu_top

# Read the parasitics of the top and of each partition copy
read_spef [require $build/tcu_top/final/tcu_top_$corner.spef]
foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $copy [require $build/tcu_slice/final/tcu_slice_$corner.spef]
}
read_spef -path u_order [require $build/tcu_order/final/tcu_order_$corner.spef]
puts "flat: $tag netlists and parasitics read"

# Apply the top's constraints, the memories' derates and the built clock trees
# The port budgets count from the mean clock arrival only once the tree is marked built; without the mark they
# counted from the ideal clock, and a first flat run of top-10 read every output 650 ps late.
set clock_tree_built 1
read_sdc [require constraints/tcu_top.$mode.sdc]
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
set_propagated_clock [all_clocks]

# Report the slack between registers, the worst paths and unconstrained endpoints
# Flat timing judges the paths between registers, across the partitions' boundaries among them. A port path is
# judged by each level's sign-off against that level's mean clock arrival; flat, the mean takes in every
# partition's registers as well, so the port paths are reported beside the figures and not judged here.
proc register_slack {side} {
  set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst ""
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "flat: FAIL no $side path between registers"
      exit 1
    }
    set worst [get_property [lindex $ends 0] slack]
  }
  return [list $worst $total]
}
lassign [register_slack max] setup setup_tns
lassign [register_slack min] hold hold_tns
puts [format "flat: %s every path, ports included: setup %.1f ps, hold %.1f ps" $tag [worst_slack -max] [worst_slack -min]]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -group_path_count 20 \
  -endpoint_path_count 1 -digits 1 > $out/$tag.setup.txt
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay min -group_path_count 20 \
  -endpoint_path_count 1 -digits 1 > $out/$tag.hold.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/$tag.ports_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/$tag.ports_hold.txt
report_check_types -max_slew -max_capacitance -violators > $out/$tag.electrical.txt
check_setup -verbose > $out/$tag.check.txt

# List the endpoints between registers within the hold margin, for the top's repair round (ECO_FLAT_HOLD)
set margin [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 5}]
set listed [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay min \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set handle [open $out/$tag.hold_ends.txt w]
foreach path $listed {
  puts $handle [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $handle
puts "flat: $tag [llength $listed] endpoints between registers within $margin ps of hold"

set handle [open $out/$tag.csv w]
puts $handle "mode,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps"
puts $handle [format "%s,%s,%.1f,%.1f,%.1f,%.1f" $mode $corner $setup $setup_tns $hold $hold_tns]
close $handle
puts [format "flat: %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $tag $setup $setup_tns $hold $hold_tns]
