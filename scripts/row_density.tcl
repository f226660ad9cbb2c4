# Row density in bins

# Count the cell width in each bin of BIN um by cell centres, against the row width that the bin holds
# Fill and tap cells are left out, and so are the partitions and macros.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round([expr {[info exists ::env(BIN)] ? $::env(BIN) : 5}] * $dbu)}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.8}]

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
    set end [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
    dict incr rows "[expr {$x / $bin}] $y" [expr {$end - $x}]
  }
}

set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin}] [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]"
  dict incr cells $key [$box getDX]
}

# Report the bins over the limit, fullest first
# Bins with less than half a full bin's rows, at the core's edges and beside the partitions, are counted in the total
# only, since one cell fills them.
set full [tcl::mathfunc::max {*}[dict values $rows]]
set over {}
set judged 0
set used 0
set total 0
dict for {key width} $rows {
  set taken [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]
  incr used $taken
  incr total $width
  if {$width < $full / 2} continue
  incr judged
  set share [expr {$taken / double($width)}]
  if {$share > $limit} {
    lassign $key x y
    lappend over [list $share [expr {$x * $bin / double($dbu)}] [expr {$y * $bin / double($dbu)}]]
  }
}
puts [format "density: %d of %d bins of %.1f um over %.0f%% of their rows, %.1f%% over all rows" [llength $over] \
  $judged [expr {$bin / double($dbu)}] [expr {100 * $limit}] [expr {100.0 * $used / $total}]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  lassign $entry share x y
  puts [format "density: bin at %.1f %.1f um holds %.0f%%" $x $y [expr {100 * $share}]]
}
