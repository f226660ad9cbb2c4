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
