# Cells that repairs put over a hardened partition

# Move each cell that lies over a partition named in BLOCK_MASTERS, or within its halo, to the nearest side of the halo
# inside the core
# Repairs put buffers along wires that cross a partition, where no row lies within the legalizer's reach, and
# detailed_placement stopped on such a buffer in run top-6 (DPL-0036), at global route, and in run top-13 at the tree
# stage. Each is moved to the nearest side of its partition's halo inside the core.
proc move_off_partitions {stage} {
  global block
  set names [expr {[info exists ::env(BLOCK_MASTERS)] ? $::env(BLOCK_MASTERS) : ""}]
  if {$names eq ""} return
  set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $names} {
      set box [$inst getBBox]
      lappend partitions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    foreach partition $partitions {
      lassign $partition left bottom right top
      if {[$box xMin] >= $right || [$box xMax] <= $left || [$box yMin] >= $top || [$box yMax] <= $bottom} continue
      set best ""
      foreach {x y} [list [expr {$left - [$box getDX]}] [$box yMin] $right [$box yMin] \
        [$box xMin] [expr {$bottom - [$box getDY]}] [$box xMin] $top] {
        if {$x < [$core xMin] || $x + [$box getDX] > [$core xMax] || $y < [$core yMin] || $y + [$box getDY] > [$core yMax]} continue
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
      if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
      break
    }
  }
  puts "$stage: $moved cells moved off the partitions"
}
