# Tag-cache slice: clock nets across the memories

# Give the sinks beyond a memory a buffer of their own
# A waiter's registers stand above and below an address tag memory, and a tree net that crossed the memory had only M5
# over it, which the signal nets fill there. The global router took one such leaf 191 um around the memory, 82 ps of
# wire and 247 ps of slew at FF. Each tree buffer whose sinks lie across a memory from it now keeps the near ones, and
# a copy fed from the same net drives the far ones.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * $dbu)}]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memories [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc across {box from to} {
  lassign $box x0 y0 x1 y1
  lassign $from fx fy
  lassign $to tx ty
  if {$tx >= $x0 && $tx <= $x1 && $fx >= $x0 && $fx <= $x1} {
    return [expr {($fy > $y1 && $ty < $y0) || ($fy < $y0 && $ty > $y1)}]
  }
  if {$ty >= $y0 && $ty <= $y1 && $fy >= $y0 && $fy <= $y1} {
    return [expr {($fx > $x1 && $tx < $x0) || ($fx < $x0 && $tx > $x1)}]
  }
  return 0
}

set drivers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend drivers $inst
  }
}
set split 0
foreach inst $drivers {
  set net [[$inst findITerm Y] getNet]
  set source [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $source eq "NULL"} continue
  lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    foreach box $memories {
      if {[across $box [list $driver_x $driver_y] [list $x $y]]} {
        lappend far $iterm
        break
      }
    }
  }
  if {![llength $far]} continue

  # Drive the far sinks from a copy placed among them
  set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split]
  set copy_net [odb::dbNet_create $block clknet_split_$split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $source
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set count [llength $far]
  $copy setLocation [expr {$sum_x / $count - [[$copy getMaster] getWidth] / 2}] [expr {$sum_y / $count}]
  $copy setPlacementStatus PLACED
  puts "cts: [llength $far] sinks of [$net getName] beyond a memory moved to [$copy getName]"
  incr split
}
estimate_parasitics -placement
set mean [mean_clock_arrival $clock slow]
puts "cts: $split tree nets split at the memories, mean arrival [format %.1f $mean] ps"
