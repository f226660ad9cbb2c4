# Ordering partition, functional mode

# Core clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Environment
source constraints/tcu_environment.sdc

# The staging memory model has a typical view only, so it gets a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Partition ports keep 30% of the cycle on each side
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match tf_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match tf_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set_input_delay {*}$core -max 637 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 637 $outputs
set_output_delay {*}$core -min 0 $outputs

# Tag-fetch ports keep 20% inside, leaving the top time for the longer route of the moved pins
set_input_delay {*}$core -max 728 [get_ports -filter "direction == input" tf_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" tf_*]
set_output_delay {*}$core -max 728 [get_ports -filter "direction == output" tf_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" tf_*]
