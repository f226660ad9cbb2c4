# Ordering partition, scan shift

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable is held high in scan shift
set_case_analysis 1 [get_ports scan_en]

# Environment
source constraints/tcu_environment.sdc

# The staging memory model has a typical view only, so it gets a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Partition ports keep 30% of the cycle on each side
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 7000 [all_inputs -no_clocks]
# An input changes no sooner than the clock-to-output of the other level's register, at least 20 ps at FF
set_input_delay {*}$core -min 20 [all_inputs -no_clocks]
set_output_delay {*}$core -max 7000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
