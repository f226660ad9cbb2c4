# Top level cells over partitions and setup repair

# Gather the tag-fetch port registers, their port buffers and the cells that feed only them
# The late change moves tf_axi_ from the north edge to the same stretch of the south edge with the clock tree
# frozen, so these cells are held midway between the two pin sites and the change reroutes pin nets alone.
set tag_fetch [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(tf_|u_tf_buffer\.)} [$inst getName]]} {
    dict set tag_fetch $inst 1
  }
}
set pin_cells [dict create]
set pin_nets {}
set pin_x 0.0
set pin_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {![string match tf_axi_* [$bterm getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
  set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
  incr pins
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  lappend pin_nets [$net getName]
  foreach iterm [$net getITerms] {
    dict set tag_fetch [$iterm getInst] 1
    dict set pin_cells [$iterm getInst] $iterm
  }
}
set pin_x [expr {$pin_x / $pins}]
set pin_y [expr {$pin_y / $pins}]

proc feeds_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![dict exists $members [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

set queue [dict keys $tag_fetch]
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      set master [$driver getMaster]
      if {[dict exists $tag_fetch $driver] || [$master isBlock] || [$master isSequential]} continue
      if {[feeds_only $driver $tag_fetch]} {
        dict set tag_fetch $driver 1
        lappend queue $driver
      }
    }
  }
}

# Fence the group against u_order's west edge, centred between the north pins and the south edge
# The fence is sized for the group at 45% and lies as near the pins' x as the west region allows. At 60% (run top-12) the
# fence's cells, grown by the repairs, filled its rows.
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set area 0.0
foreach inst [dict keys $tag_fetch] {
  set box [$inst getBBox]
  set area [expr {$area + [$box getDX] * double([$box getDY])}]
}
set fence_width [expr {round(10.8 * $dbu / $site_step) * $site_step}]
set fence_height [expr {round($area / 0.45 / $fence_width / $row_step) * $row_step}]
set order_box [[$block findInst u_order] getBBox]
set fence_right [expr {(([$order_box xMin] - round($::env(FLOORPLAN_MACRO_HALO) * $dbu)) / $site_step) * $site_step}]
set fence_left [expr {$fence_right - $fence_width}]
set middle [expr {($pin_y + [[$block getDieArea] yMin]) / 2}]
set fence_bottom [expr {round(($middle - $fence_height / 2.0) / $row_step) * $row_step}]
set fence_top [expr {$fence_bottom + $fence_height}]
set region [odb::dbRegion_create $block tag_fetch]
odb::dbBox_create $region $fence_left $fence_bottom $fence_right $fence_top
set group [odb::dbGroup_create $region tag_fetch]

# Move the group into the fence, keeping its cells' order in x and y
set xs {}
set ys {}
foreach inst [dict keys $tag_fetch] {
  if {[dict exists $pin_cells $inst]} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set from_left [tcl::mathfunc::min {*}$xs]
set from_width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $from_left)}]
set from_bottom [tcl::mathfunc::min {*}$ys]
set from_height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $from_bottom)}]
foreach inst [dict keys $tag_fetch] {
  $group addInst $inst
  if {[dict exists $pin_cells $inst]} continue
  lassign [$inst getLocation] x y
  set room_x [expr {$fence_width - [[$inst getMaster] getWidth]}]
  set room_y [expr {$fence_height - [[$inst getMaster] getHeight]}]
  $inst setLocation [expr {$fence_left + round(($x - $from_left) * double($room_x) / $from_width)}] \
    [expr {$fence_bottom + round(($y - $from_bottom) * double($room_y) / $from_height)}]
}

# Put each port buffer on the fence's middle row, level with the register it serves
# Both pin sites lie at the same x, so every cell on that row is equally far from the north and south pins.
set middle_row [expr {round($middle / double($row_step)) * $row_step}]
dict for {inst port_iterm} $pin_cells {
  set x [expr {($fence_left + $fence_right) / 2}]
  foreach iterm [$inst getITerms] {
    if {$iterm eq $port_iterm || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $inst && [dict exists $tag_fetch [$other getInst]]} {
        set x [lindex [[$other getInst] getLocation] 0]
      }
    }
  }
  $inst setLocation $x $middle_row
}
set centre_x [expr {($fence_left + $fence_right) / 2.0}]
set centre_y [expr {($fence_bottom + $fence_top) / 2.0}]
set to_north [expr {(abs($pin_x - $centre_x) + abs($pin_y - $centre_y)) / $dbu}]
set to_south [expr {(abs($pin_x - $centre_x) + $centre_y - [[$block getDieArea] yMin]) / $dbu}]
puts [format "place: %d tag-fetch cells (%.1f um2) fenced at %.2f %.2f %.2f %.2f, %.1f um from the north pins and %.1f um from the south site" \
  [dict size $tag_fetch] [expr {$area / $dbu / $dbu}] [expr {$fence_left / double($dbu)}] [expr {$fence_bottom / double($dbu)}] \
  [expr {$fence_right / double($dbu)}] [expr {$fence_top / double($dbu)}] $to_north $to_south]

# Fence each slice's router cells in the west region, at the mouth of the channel that its pins face
# The field selects are fed from the lanes beside the s_axi_ stage with little of the cycle left, while a slice
# takes its lookup pins from a register with 70% of the cycle outside. Left to global placement, which pulls the
# four routers towards the four slices, a northern slice's selects landed in the south channel and its lk_addr and
# lk_mask paths missed setup by up to 123 ps before repair (run top-5). Fences in the channels themselves left the
# channels short of tracks (run top-7), so they stand in the west region instead.
set core [$block getCoreArea]
set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * $dbu)}]
set routers [dict create]
set groups [dict create]
foreach slice {0 1 2 3} {
  set partition [$block findInst u_slice$slice]
  set router [dict create]
  foreach iterm [$partition getITerms] {
    if {![string match lk_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_y [[$iterm getBBox] yMin]

    # Take the register behind each lookup pin, through its output inverter and any buffers
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach source [$net getITerms] {
        if {[$source isOutputSignal]} { set driver [$source getInst] }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} break
      dict set router $driver 1
      if {[[$driver getMaster] isSequential] || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "u_router.g_slice\\\[$slice\\\].*" [string map {\\ ""} [$inst getName]]]} {
      dict set router $inst 1
    }
  }

  # Add the selects and logic that feed only this slice's registers
  set queue [dict keys $router]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[dict exists $router $driver] || [$master isBlock] || [$master isSequential]} continue
        if {[feeds_only $driver $router]} {
          dict set router $driver 1
          lappend queue $driver
        }
      }
    }
  }
  set area 0.0
  foreach inst [dict keys $router] {
    set box [$inst getBBox]
    set area [expr {$area + [$box getDX] * double([$box getDY])}]
  }
  set side [expr {$pin_y >= [$order_box yMax] ? "north" : "south"}]
  dict set groups $slice [list $router $area $side]
}

# Size a band across the west region for the two routers of each side, at 35%
# At 50% (run top-12) the repairs filled u_slice3's band, and its detailed route spent 85 minutes on the last
# violations there.
# The band lies against the slices that face the channel, and the router of the far slice takes its east end, next
# to the channel's mouth.
set region_left [$core xMin]
set region_right [expr {(([$order_box xMin] - $halo) / $site_step) * $site_step}]
set region_width [expr {$region_right - $region_left}]
foreach {side near far} {north 0 1 south 2 3} {
  set near_area [lindex [dict get $groups $near] 1]
  set far_area [lindex [dict get $groups $far] 1]
  set band_height [expr {int(ceil(($near_area + $far_area) / 0.35 / $region_width / $row_step)) * $row_step}]
  if {$side eq "north"} {
    set band_top [expr {(([[[$block findInst u_slice$near] getBBox] yMin] - $halo) / $row_step) * $row_step}]
    set band_bottom [expr {$band_top - $band_height}]
  } else {
    set band_bottom [expr {(([[[$block findInst u_slice$near] getBBox] yMax] + $halo + $row_step - 1) / $row_step) * $row_step}]
    set band_top [expr {$band_bottom + $band_height}]
  }
  set split [expr {$region_left + round($region_width * $near_area / ($near_area + $far_area) / $site_step) * $site_step}]
  foreach slice [list $near $far] fence_left [list $region_left $split] fence_right [list $split $region_right] {
    lassign [dict get $groups $slice] router area
    set fence_width [expr {$fence_right - $fence_left}]
    set region [odb::dbRegion_create $block router$slice]
    odb::dbBox_create $region $fence_left $band_bottom $fence_right $band_top
    set group [odb::dbGroup_create $region router$slice]

    # Move the group into the fence, keeping its cells' order in x and y
    set xs {}
    set ys {}
    foreach inst [dict keys $router] {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set from_left [tcl::mathfunc::min {*}$xs]
    set from_width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $from_left)}]
    set from_bottom [tcl::mathfunc::min {*}$ys]
    set from_height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $from_bottom)}]
    foreach inst [dict keys $router] {
      $group addInst $inst
      dict set routers $inst 1
      lassign [$inst getLocation] x y
      set room_x [expr {$fence_width - [[$inst getMaster] getWidth]}]
      set room_y [expr {$band_height - [[$inst getMaster] getHeight]}]
      $inst setLocation [expr {$fence_left + round(($x - $from_left) * double($room_x) / $from_width)}] \
        [expr {$band_bottom + round(($y - $from_bottom) * double($room_y) / $from_height)}]
    }
    puts [format "place: %d router cells of u_slice%d (%.1f um2) fenced at %.2f %.2f %.2f %.2f" [dict size $router] \
      $slice [expr {$area / $dbu / $dbu}] [expr {$fence_left / double($dbu)}] [expr {$band_bottom / double($dbu)}] \
      [expr {$fence_right / double($dbu)}] [expr {$band_top / double($dbu)}]]
  }
}

# Pull the logic that feeds the routers back into the west region, between the fences
# Only cells that global placement put east of the west region move, each to the region's east side at its own
# height, where the legalizer spreads them.
set west_edge [expr {[$order_box xMin] - $halo}]
set lowest [expr {[$order_box yMin] - $halo - 6 * $row_step}]
set highest [expr {[$order_box yMax] + $halo + 6 * $row_step}]
set queue [dict keys $routers]
set pulled [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      set master [$driver getMaster]
      if {[dict exists $routers $driver] || [dict exists $pulled $driver] || [dict exists $tag_fetch $driver]} continue
      if {[$master isBlock] || [$master isSequential] || [$driver isFixed]} continue
      dict set pulled $driver 1
      lappend queue $driver
    }
  }
}
set moved 0
dict for {inst found} $pulled {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x + $width <= $west_edge && $y >= $lowest && $y <= $highest} continue
  set new_x [expr {min($x, $west_edge - $width - $site_step)}]
  set new_y [expr {min(max($y, $lowest), $highest)}]
  $inst setLocation $new_x $new_y
  incr moved
}
puts "place: [dict size $pulled] cells feed the routers, $moved of them pulled into the west region"

# Give each tied input a tie cell of its own beside it
# Synthesis leaves one TIEHI and one TIELO for the whole level, and in run top-10 the TIELO net spread over 183 x 171 um
# to 21 inputs, which it reached with 974 ps of slew.
set ties 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { incr ties }
}
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 $port
}
set split_ties 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { incr split_ties }
}
puts "place: $ties tie cells split into $split_ties, one beside each tied input"

# Repair the stretched nets, but leave the pin nets bare so that the late change has only wires to reroute
set_dont_touch [get_nets $pin_nets]
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Move every cell that lies over a partition to the nearest side of it inside the core
# The scan enable split and the repairs put buffers at bin centres and along wires that cross the partitions,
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

# Legalize ahead of the setup repair
# The fenced group lands overlapped, and legalizing it after the repair cost the tag-fetch ready path 50 ps.
detailed_placement

# Repair setup at the slow corner, then move the new buffers off the partitions too
# Synthesis sees no input delays, so it leaves the s_axi_ address decode unsized, although that logic has
# less than half the cycle after the port.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
set_dont_use $::env(TIMING_DONT_USE)
repair_timing -setup -setup_margin 0 -repair_tns 100
puts "place: [move_off_partitions $block $core $partitions] cells moved off the partitions after repair"
