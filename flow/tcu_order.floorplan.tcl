# Ordering partition macros and pins

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_centre_y [expr {$core_bottom + $core_height / 2}]

proc macro_of {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc on_row {y} {
  global row_height
  return [expr {round($y / $row_height) * $row_height}]
}

# Put write staging at the west end and read staging at the east end, pins facing the table
# Each pair is stacked where the core is tall enough, else placed side by side with a channel for the outer pins.
set low [macro_of $block {u_write.u_stage.u_low}]
set stage_width [expr {[[$low getMaster] getWidth] / double($dbu)}]
set stage_height [expr {[[$low getMaster] getHeight] / double($dbu)}]
set stacked [expr {2 * $stage_height + 4 * $halo <= $core_height}]
set channel $::env(FLOORPLAN_STAGE_CHANNEL)
foreach {stage end orientation} {u_write west MY u_read_stage east R0} {
  foreach part {u_low u_high} slot {0 1} {
    set inst [macro_of $block "$stage.u_stage.$part"]
    if {$stacked} {
      set y [on_row [expr {$core_centre_y + ($slot ? 1 : -1) * ($stage_height / 2 + $halo) - $stage_height / 2}]]
      set offset 0.0
    } else {
      set y [on_row [expr {$core_centre_y - $stage_height / 2}]]
      set offset [expr {$slot * ($stage_width + $channel)}]
    }
    if {$end eq "west"} {
      set x [snap [expr {$core_left + $offset}] $site_width]
    } else {
      set x [expr {floor(($core_right - $stage_width - $offset) / $site_width) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}

# Find the stretch of the west and east edges that the staging pairs stand against
set stage_bottom $die_height
set stage_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stage_bottom [expr {min($stage_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set stage_top [expr {max($stage_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

# Split the slice buses, slices 0 and 1 to the north and 2 and 3 to the south
# Each bus is split by its own width, since one pattern can match several buses (mq_valid, mq_line, mq_slot).
proc slice_bits {patterns slices} {
  set buses [dict create]
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      dict lappend buses [regsub {\[\d+\]$} $name ""] $name
    }
  }
  set names {}
  dict for {bus bits} $buses {
    set field [expr {[llength $bits] / 4}]
    foreach name $bits {
      set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
      if {$bit / $field in $slices} {
        lappend names $name
      }
    }
  }
  return $names
}
set slice_buses {res_* mq_* fill_valid* fill_credit*}

# Ordered bits of the ports that match a pattern
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
    lappend bits [list [regsub {\[\d+\]$} $name ""] $bit $name]
  }
  set names {}
  foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $bits]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# Spread an ordered list of pins evenly from one end of a stretch to the other
# Each short run of pins gets a region of its own, because place_pins otherwise packs a group at its closest slots.
proc spread {side from to names length} {
  set run 24
  set count [llength $names]
  set entries {}
  for {set first 0} {$first < $count} {incr first $run} {
    set last [expr {min($first + $run, $count)}]
    set start [expr {$from + ($to - $from) * $first / double($count)}]
    set end [expr {$from + ($to - $from) * $last / double($count)}]
    lappend entries $side [expr {$start / $length}] [expr {$end / $length}] [lrange $names $first [expr {$last - 1}]]
  }
  return $entries
}

# Keep the west and east pins off the edge behind the staging pairs
# Pins there could only route over the macros on M6, which overflowed. The write interfaces take the south stretches and
# the read interfaces the north ones, so that each bus, and the gated register bank behind it, stays in one stretch.
# Each list runs from south to north.
set south_from [expr {0.03 * $die_height}]
set south_to [expr {$stage_bottom - $halo}]
set north_from [expr {$stage_top + $halo}]
set north_to [expr {0.97 * $die_height}]
set west_south [concat [port_bits flt_*] [port_bits fe_*] [port_bits al_wr_*]]
set west_north [concat [port_bits rd_*] [port_bits al_rd_*] [port_bits cfg_*]]
set east_south [concat [port_bits naw_*] [port_bits nb_*] [port_bits nw_*]]
set east_north [concat [port_bits nr_*] [port_bits nar_*]]

# Check that the stretches hold every west and east pin once
foreach {edge patterns listed} [list \
  west {al_* fe_* rd_* cfg_* flt_*} [concat $west_south $west_north] \
  east {naw_* nw_* nb_* nar_* nr_*} [concat $east_south $east_north]] {
  set ports {}
  foreach pattern $patterns {
    set ports [concat $ports [port_bits $pattern]]
  }
  if {[lsort $ports] ne [lsort $listed]} {
    error "the $edge stretches hold [llength $listed] pins of [llength $ports]"
  }
  puts "floorplan: [llength $listed] $edge pins in two stretches clear of the staging pair"
}

# Place the slice buses over their own slices at the top
# At the top u_order stands 11.88 um east of centre, so its north and south edges pass over the western slices from 0% to
# 40% of the width, over the channel between the slices to 45%, and over the eastern slices beyond. Each slice's result
# and request pins sit above or below that slice's own res_ and mq_ pins, and each fill port lies between the two
# slices that it serves.
set slice_stretches {0 top 0.02 0.20 1 top 0.74 0.98 2 bottom 0.25 0.365 3 bottom 0.74 0.98}
set fill_ports [dict create \
  top [concat [port_bits fill_slot*] [port_bits fill_data*] [port_bits fill_error] [port_bits fill_last]] \
  bottom [concat [port_bits fill_south_slot*] [port_bits fill_south_data*] [port_bits fill_south_error] \
    [port_bits fill_south_last]]]
set fill_stretches {top 0.42 0.72 bottom 0.44 0.72}

# Put the tag-fetch pins on the west edge, level with the top's tag-fetch fence
# The fence stands against u_order's west edge at the top's mid-height, which is 47% of u_order's height, so the tf_
# nets reach it without crossing a channel. These pins stand behind the write staging pair and cross it on M6 at
# under 4 nets a micron.
set tag_fetch_from [expr {0.30 * $die_height}]
set tag_fetch_to [expr {0.64 * $die_height}]

# Cluster side to the west, NoC to the east, slices north and south
# The write data bus takes the west part of the south edge. In the west edge's south stretch with the other write
# interfaces it made 306 pins in 27.6 um, which took most of the horizontal tracks there, and global routing overflowed
# over the write strobe registers behind them.
# The clock pin stands at 41% of the south edge, between the test pins and the fill port, so that the tree reaches
# the north-east corner in 230 um rather than the 280 um from the south-west corner.
set pin_plan [concat \
  [spread left $south_from $south_to $west_south $die_height] \
  [spread left $tag_fetch_from $tag_fetch_to [port_bits tf_*] $die_height] \
  [spread left $north_from $north_to $west_north $die_height] \
  [spread right $south_from $south_to $east_south $die_height] \
  [spread right $north_from $north_to $east_north $die_height] \
  [spread bottom [expr {0.02 * $die_width}] [expr {0.24 * $die_width}] [port_bits wd_*] $die_width] \
  [list \
    bottom 0.375 0.395 {rst_n scan_*} \
    bottom 0.40 0.42 {clk_core}]]
foreach {slice side from to} $slice_stretches {
  set pin_plan [concat $pin_plan [spread $side [expr {$from * $die_width}] [expr {$to * $die_width}] \
    [slice_bits $slice_buses $slice] $die_width]]
}
foreach {side from to} $fill_stretches {
  if {[llength [dict get $fill_ports $side]] == 0} continue
  set pin_plan [concat $pin_plan [spread $side [expr {$from * $die_width}] [expr {$to * $die_width}] \
    [dict get $fill_ports $side] $die_width]]
}
