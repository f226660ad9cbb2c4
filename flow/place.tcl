# Repair and detailed placement

set checkpoint $::env(BUILD)/$::env(DESIGN)/gplace/gplace.odb
source flow/open.tcl

estimate_parasitics -placement

# Split each scan-wide net into one buffered group of loads per bin
# repair_design stalls for half an hour on a net of 14,000 loads, so the shift enable is split by location first.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($::env(REPAIR_SPLIT_BIN) * $dbu)}]
foreach name $::env(REPAIR_SPLIT_NETS) {
  set groups [dict create]
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [list [expr {$x / $bin}] [expr {$y / $bin}]] [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  dict for {key pins} $groups {
    lassign $key column row
    set location [list [expr {($column + 0.5) * $bin / double($dbu)}] [expr {($row + 0.5) * $bin / double($dbu)}]]
    insert_buffer -buffer_cell $::env(REPAIR_PORT_BUFFER) -load_pins $pins -location $location \
      -buffer_name ${name}_buffer_${column}_${row} -net_name ${name}_split_${column}_${row}
  }
  set left [llength [[$block findNet $name] getITerms]]
  puts "place: $name split into [dict size $groups] groups, $left pins left on it"
}

# Buffer the ports and repair slew, capacitance and long wires
# No fanout limit is set, because the repair meets one with chains of small buffers that cost up to 1 ns on select nets.
buffer_ports -inputs -outputs -buffer_cell $::env(REPAIR_PORT_BUFFER)
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Add the level's own steps ahead of legalizing
if {[file exists flow/$design.place.tcl]} { source flow/$design.place.tcl }

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_DIR)/place.odb

source flow/report.tcl
