# Taps and power grid

set checkpoint $::env(BUILD)/$::env(DESIGN)/scan/scan.odb
source flow/open.tcl

# Insert taps and end caps
set tap TAPCELL_ASAP7_75t_L
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(FLOORPLAN_MACRO_HALO) -halo_width_y $::env(FLOORPLAN_MACRO_HALO)

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, with the supply pins on the top strap layer
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach {layer width spacing pitch offset} $::env(PDN_STRAPS) {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_core_ring
  add_pdn_connect -grid core -layers [list $lower $layer]
  set lower $layer
}

# Join the straps over the memories to the rest by a core ring, since no rail crosses a memory
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets {0.1 0.1}
add_pdn_connect -grid core -layers {M4 M5}

# Strap the listed memories more densely than the core
# With one core strap of a net over an 8.4 um register file, its whole current crossed that strap's vias.
if {$::env(PDN_MACRO_CELLS) ne ""} {
  lassign $::env(PDN_MACRO_STRAPS) layer width spacing pitch offset
  define_pdn_grid -name dense -voltage_domains CORE -macro -cells $::env(PDN_MACRO_CELLS) \
    -halo [lrepeat 4 $::env(FLOORPLAN_MACRO_HALO)]
  add_pdn_stripe -grid dense -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid dense -layers [list M4 $layer]
  if {$::env(PDN_PIN_LAYER) ne $layer} {
    add_pdn_connect -grid dense -layers [list $layer $::env(PDN_PIN_LAYER)]
  }
}

# Reach the memories' supply pins on M4 from the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo [lrepeat 4 $::env(FLOORPLAN_MACRO_HALO)]
add_pdn_connect -grid memories -layers {M4 M5}

# Add the level's own straps and block connections
if {[file exists flow/$design.pdn.tcl]} { source flow/$design.pdn.tcl }

pdngen

# Split the via stacks whose pads exceed a layer's maximum width, which pdngen does not know (flow/grid_vias.tcl)
# pdngen's own row and column limits leave one array a stack, too few cuts for the partitions' supply (top-12r).
source flow/grid_vias.tcl
grid_vias::grid_vias fix
if {[grid_vias::grid_vias check]} {
  error "pdn: via stacks over a maximum metal width"
}
write_db $::env(STAGE_DIR)/pdn.odb

# Stop on any rail or pin that the grid does not reach
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
