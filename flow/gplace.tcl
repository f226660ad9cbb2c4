# Global placement

set checkpoint $::env(BUILD)/$::env(DESIGN)/pdn/pdn.odb
source flow/open.tcl

# Place with the timing and routability options of the level
set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
if {$::env(PAD_SITES) > 0} {
  lappend options -pad_left $::env(PAD_SITES) -pad_right $::env(PAD_SITES)
}
global_placement -density $::env(GPL_DENSITY) {*}$options

# Stitch the scan chains by location
source flow/stitch.tcl

write_db $::env(STAGE_DIR)/gplace.odb
