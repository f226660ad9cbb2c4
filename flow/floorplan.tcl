# Floorplan

source flow/open.tcl

set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Sum cell area, counting each flop at its scan twin's size
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set row_target [expr {$cell_area / $utilization}]
puts "floorplan: cell area with scan flops [format %.1f $cell_area] um2, rows wanted [format %.1f $row_target] um2"

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc row_area {block dbu} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  return $area
}

# Area that the macros and their halos take from the rows
set halo $::env(FLOORPLAN_MACRO_HALO)
set blocked 0.0
set tallest 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set tallest [expr {max($tallest, $height)}]
  set blocked [expr {$blocked + ([$master getWidth] / double($dbu) + 2 * $halo) * ($height + 2 * $halo)}]
}

# Fix one side of the core from the settings, or the tallest macro, and size the other for the utilization
set row_pair [expr {2 * $row_height}]
set fixed [expr {$::env(FLOORPLAN_CORE_WIDTH) ne "" && $::env(FLOORPLAN_CORE_HEIGHT) ne ""}]
if {$fixed} {
  set core_width [snap $::env(FLOORPLAN_CORE_WIDTH) $site_width]
  set core_height [snap $::env(FLOORPLAN_CORE_HEIGHT) $row_pair]
} elseif {$::env(FLOORPLAN_CORE_WIDTH) ne ""} {
  set core_width [snap $::env(FLOORPLAN_CORE_WIDTH) $site_width]
  set core_height [snap [expr {($row_target + $blocked) / $core_width}] $row_pair]
} else {
  if {$::env(FLOORPLAN_CORE_HEIGHT) ne ""} {
    set core_height [snap $::env(FLOORPLAN_CORE_HEIGHT) $row_pair]
  } else {
    set core_height [snap [expr {$tallest + 2 * $halo}] $row_pair]
  }
  set core_width [snap [expr {($row_target + $blocked) / $core_height}] $site_width]
}

# Correct the free side for the rows that the macros actually cut
set margin $::env(FLOORPLAN_MARGIN)
for {set pass 0} {$pass < 4} {incr pass} {
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
  foreach inst $macros {
    $inst setPlacementStatus NONE
  }
  source flow/$design.floorplan.tcl
  cut_rows -halo_width_x $halo -halo_width_y $halo
  set rows [row_area $block $dbu]
  puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, rows [format %.1f $rows] um2, utilization [format %.1f [expr {100 * $cell_area / $rows}]]%"
  if {$fixed || abs($rows - $row_target) < 0.005 * $row_target} break
  if {$::env(FLOORPLAN_CORE_WIDTH) ne ""} {
    set core_height [snap [expr {$core_height + ($row_target - $rows) / $core_width}] $row_pair]
  } else {
    set core_width [snap [expr {$core_width + ($row_target - $rows) / $core_height}] $site_width]
  }
}

# Keep each group of pins to its stretch of edge
foreach {side from to patterns} $pin_plan {
  set length [expr {$side in {bottom top} ? $die_width : $die_height}]
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $side:[format %.2f [expr {$from * $length}]]-[format %.2f [expr {$to * $length}]]
}

# Place the pins
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -] -clock [join $::env(ROUTING_CLOCK_LAYERS) -]
place_pins -hor_layers $::env(PIN_HORIZONTAL_LAYERS) -ver_layers $::env(PIN_VERTICAL_LAYERS) \
  -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks

write_db $stage_dir/floorplan.odb
