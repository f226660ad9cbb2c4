# Chittoor-TCU top level, functional mode

# Core and ring clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

# Scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Environment
source constraints/tcu_environment.sdc

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Cluster AXI4 slave, 45% in and out
set_input_delay {*}$core -max 410 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$core -max 410 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" s_axi_*]

# NoC AXI4 master, 60% in and out
set_input_delay {*}$core -max 546 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 546 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" m_axi_*]

# Tag-fetch AXI4 read master, 50% in and out
set_input_delay {*}$core -max 455 [get_ports -filter "direction == input" tf_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" tf_axi_*]
set_output_delay {*}$core -max 455 [get_ports -filter "direction == output" tf_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" tf_axi_*]

# Register ring, 40% in and 50% out of the ring clock, and the interrupt at 50%
set_input_delay {*}$ring -max 4000 [get_ports -filter "direction == input" ring_*]
set_input_delay {*}$ring -min 0 [get_ports -filter "direction == input" ring_*]
set_output_delay {*}$ring -max 5000 [get_ports -filter "direction == output" ring_*]
set_output_delay {*}$ring -min 0 [get_ports -filter "direction == output" ring_*]
set_output_delay {*}$ring -max 5000 [get_ports fault_irq]
set_output_delay {*}$ring -min 0 [get_ports fault_irq]

# Scan ports carry no data in functional mode, since scan enable holds every flop on its functional input and the
# tester samples the chains only while shifting. They keep a budget of 20% outside, which the chains across the die
# can meet, so that every path stays timed with its hold check instead of falling under an exception.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 182 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 182 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Chain 15 holds the ring node's registers and shifts on the ring clock
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# The resets are asynchronous at the pins and each enters a two-flop synchronizer, so bound them to one core period
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# A synchronizer takes the reset at any time, so it has no hold requirement
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Ring and core meet only through synchronized request and acknowledge flags with held data,
# so bound each crossing to one core period to keep the held data settled before the flag arrives
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
