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
# The tag-fetch ports once kept 20%. The 5% derate on the whole insertion moves each port's reference 18 ps late for
# setup and 18 ps early for hold, and at 20% the tf_rdata registers missed both at once. The top's tag-fetch
# registers stand in a fence between the two pin sites and reach these pins with more than 400 ps to spare.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 637 [all_inputs -no_clocks]
# An input changes no sooner than the clock-to-output of the other level's register, at least 20 ps at FF
set_input_delay {*}$core -min 20 [all_inputs -no_clocks]
set_output_delay {*}$core -max 637 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
