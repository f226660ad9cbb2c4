# Repair and detailed placement

set checkpoint $::env(BUILD)/$::env(DESIGN)/gplace/gplace.odb
source flow/open.tcl

# Buffer the ports and repair slew, capacitance and long wires
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(REPAIR_PORT_BUFFER)
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_DIR)/place.odb

source flow/report.tcl
