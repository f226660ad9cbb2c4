# Tag-cache slice macros and pins

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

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

# Put the line memories at the west and east edges with their pins facing inwards
set line0 [macro_of $block {*way*0*.u_line.u_macro}]
set line1 [macro_of $block {*way*1*.u_line.u_macro}]
set line_width [expr {[[$line0 getMaster] getWidth] / double($dbu)}]
set line_height [expr {[[$line0 getMaster] getHeight] / double($dbu)}]
set line_y [on_row [expr {$core_centre_y - $line_height / 2}]]
place_macro -macro_name [$line0 getName] -location [list $core_left $line_y] -orientation MY
place_macro -macro_name [$line1 getName] -location [list [expr {$core_right - $line_width}] $line_y] -orientation R0

# Put the address tag memories side by side in the middle, pins facing each other across the compare logic
set atag0 [macro_of $block {*way*0*.u_atag.u_macro}]
set atag1 [macro_of $block {*way*1*.u_atag.u_macro}]
set atag_width [expr {[[$atag0 getMaster] getWidth] / double($dbu)}]
set atag_height [expr {[[$atag0 getMaster] getHeight] / double($dbu)}]
set atag_y [on_row [expr {$core_centre_y - $atag_height / 2}]]
set atag_gap $::env(FLOORPLAN_ATAG_GAP)
set atag0_x [snap [expr {$core_middle - $atag_gap / 2 - $atag_width}] $site_width]
set atag1_x [snap [expr {$core_middle + $atag_gap / 2}] $site_width]
place_macro -macro_name [$atag0 getName] -location [list $atag0_x $atag_y] -orientation MY
place_macro -macro_name [$atag1 getName] -location [list $atag1_x $atag_y] -orientation R0

# Pins all face the channel to the south, lookups at the west end
set pin_plan {
  bottom 0.04 0.34 {lk_* lkc_*}
  bottom 0.36 0.42 {clk_core rst_n scan_*}
  bottom 0.44 0.62 {res_* mq_*}
  bottom 0.64 0.96 {fill_*}
}
