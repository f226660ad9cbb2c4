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

# Cluster side to the west, NoC to the east, slices north and south, tag fetch at the west end of the north edge
set pin_plan [list \
  left 0.05 0.95 {al_* fe_* wd_* rd_* cfg_* flt_*} \
  right 0.05 0.95 {naw_* nw_* nb_* nar_* nr_*} \
  top 0.02 0.30 {tf_*} \
  top 0.32 0.98 [concat [slice_bits $slice_buses {0 1}] {fill_slot* fill_data* fill_error fill_last}] \
  bottom 0.10 0.40 {clk_core rst_n scan_*} \
  bottom 0.42 0.98 [slice_bits $slice_buses {2 3}]]
