# Top level partitions and pins

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_left + $core_right) / 2}]
set channel $::env(FLOORPLAN_CHANNEL)
set strip $::env(FLOORPLAN_SOUTH_STRIP)

proc block_of {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no partition $name"
  }
  return $inst
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc on_row {y} {
  global row_height
  return [expr {round($y / $row_height) * $row_height}]
}

# Put slices 0 and 1 along the north edge, pins facing south
lassign [size_of [block_of $block u_slice0]] slice_width slice_height
set north_y [on_row [expr {$core_top - $slice_height}]]
set west_x [snap $core_left $site_width]
set east_x [snap [expr {$core_left + $slice_width + $channel}] $site_width]
place_macro -macro_name u_slice0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_slice1 -location [list $east_x $north_y] -orientation R0

# Mirror slices 2 and 3 about the x axis above the south strip, pins facing north
set south_y [on_row [expr {$core_bottom + $strip}]]
place_macro -macro_name u_slice2 -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_slice3 -location [list $east_x $south_y] -orientation MX

# Centre u_order between the slice rows, with the top's west and east regions beside it
lassign [size_of [block_of $block u_order]] order_width order_height
set order_x [snap [expr {$core_middle - $order_width / 2}] $site_width]
set order_y [on_row [expr {$south_y + $slice_height + $channel}]]
place_macro -macro_name u_order -location [list $order_x $order_y] -orientation R0
puts "floorplan: u_order at [format %.2f $order_x] [format %.2f $order_y], channels [format %.2f [expr {$north_y - $order_y - $order_height}]] and [format %.2f [expr {$order_y - $south_y - $slice_height}]] um"

# Cluster to the west, NoC to the east, tag fetch over u_order's tag-fetch pins, ring and test in the south-east
set tag_fetch_from [expr {($order_x - $core_left) / ($core_right - $core_left)}]
set pin_plan [list \
  left 0.30 0.70 {s_axi_*} \
  right 0.30 0.70 {m_axi_*} \
  top [format %.3f [expr {$tag_fetch_from - 0.05}]] [format %.3f [expr {$tag_fetch_from + 0.25}]] {tf_axi_*} \
  bottom 0.55 0.95 {clk_* rst_* scan_* ring_* fault_irq}]
