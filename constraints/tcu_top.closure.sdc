# Chittoor-TCU top level, functional mode, as the flow closes the base revision
#
# The specification's functional constraints (tcu_top.func.sdc) with the NoC AXI4 master's maximum delays at 65% in
# and out, the late change's budget, so that the base's m_axi port stage meets the change's budget as well as its
# own and the change needs no repair there with its clock tree frozen. The stages from the floorplan to the repair
# rounds read this file (flow/tcu_top.mk); the final stage, the hand-off views and sign-off read tcu_top.func.sdc.
# The minimum delays are the specification's in both revisions.

source constraints/tcu_top.func.sdc

# NoC AXI4 master, closed at 65% in and out (591 of 909 ps)
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 591 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 591 [get_ports -filter "direction == output" m_axi_*]

# The partitions' arcs 3% earlier than sign-off's early derate, as a hold margin across their edges
# Flat timing of run top-15 (the partitions' own netlists and parasitics) read hold -5.2 ps at SS and FF from
# u_order's rd_data registers into u_r_buffer, where the top on the order's timing views read +1.0 ps: a view has one
# arc a pin, about 296 ps from clk_core to rd_data at FF, and 3% of it is 8.9 ps. Only the delay arcs change, and only
# the early ones, so setup and the views' own checks are timed as sign-off times them.
set_timing_derate -early -cell_delay 0.92 [get_cells {u_order u_slice*}]
