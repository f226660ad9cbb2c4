# Top level cells over partitions and setup repair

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

proc move_off_partitions {block core partitions} {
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
  return $moved
}

puts "place: [move_off_partitions $block $core $partitions] cells moved off the partitions"

# Repair setup at the slow corner, then move the new buffers off the partitions too
# Synthesis sees no input delays, so it leaves the s_axi_ address decode unsized, although that logic has
# less than half the cycle after the port.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
set_dont_use $::env(TIMING_DONT_USE)
repair_timing -setup -setup_margin 0 -repair_tns 100
puts "place: [move_off_partitions $block $core $partitions] cells moved off the partitions after repair"
