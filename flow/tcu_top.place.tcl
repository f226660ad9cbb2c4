# Top level cells over partitions

# Move every cell that lies over a partition to the nearest side of it inside the core
# buffer_ports puts each buffer at its pin, and the tag-fetch pins stand on the north edge over u_slice0,
# where no row lies within the legalizer's reach.
set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  lassign [$inst getLocation] x y
  foreach partition $partitions {
    lassign $partition left bottom right top
    if {$x >= $right || $x + $width <= $left || $y >= $top || $y + $height <= $bottom} continue
    set best ""
    foreach {new_x new_y} [list [expr {$left - $width}] $y $right $y $x [expr {$bottom - $height}] $x $top] {
      if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] || $new_y + $height > [$core yMax]} continue
      set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $new_x $new_y]
      }
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
    break
  }
}
puts "place: $moved cells moved off the partitions"
