# Tag-cache slice, functional mode

# Core clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Environment
source constraints/tcu_environment.sdc

# The SRAM models have a typical view only, so they get a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Partition ports keep 30% of the cycle on each side
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 637 $inputs
# An input changes no sooner than the clock-to-output of the other level's register, at least 20 ps at FF
set_input_delay {*}$core -min 20 $inputs
set_output_delay {*}$core -max 637 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
