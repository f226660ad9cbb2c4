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

# Put u_order midway between the slice rows and east of centre, with the top's west and east regions beside it
# The west region holds the s_axi_ stage, splitter, routers and tag-fetch registers, and the east region only the
# m_axi_ stage, so u_order moves east by FLOORPLAN_ORDER_OFFSET to widen the west region. Its y is left off the row
# grid, because place_macro puts it on track up to 0.03 um away, which made a 9.99 um channel 10.01 um.
lassign [size_of [block_of $block u_order]] order_width order_height
set order_x [snap [expr {$core_middle - $order_width / 2 + $::env(FLOORPLAN_ORDER_OFFSET)}] $site_width]
set south_top [expr {$south_y + $slice_height}]
set order_y [expr {($south_top + $north_y - $order_height) / 2}]
place_macro -macro_name u_order -location [list $order_x $order_y] -orientation R0
set order_right [expr {$order_x + $order_width}]
set order_top [expr {$order_y + $order_height}]
puts "floorplan: u_order at [format %.2f $order_x] [format %.2f $order_y], channels [format %.2f [expr {$north_y - $order_top}]] and [format %.2f [expr {$order_y - $south_top}]] um"

# Keep global placement out of the channels between partitions
# The channels are left to the buses between the partitions. In run top-6 global placement put about 3,500 cells in
# them, and the south channel then had 934 nets for 311 free horizontal tracks.
set channels [list \
  $order_x $order_top $order_right $north_y \
  $order_x $south_top $order_right $order_y \
  [expr {$west_x + $slice_width}] $north_y $east_x $core_top \
  [expr {$west_x + $slice_width}] $south_y $east_x $south_top]
foreach {left bottom right top} $channels {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

# Cluster to the west, NoC to the east, tag fetch over the tag-fetch fence at u_order's west edge, ring and test in
# the south-east
# The late change moves tf_axi_ to the same x on the south edge, so the stretch stays over the western slices.
set tag_fetch_x [expr {($order_x - $core_left) / ($core_right - $core_left)}]
set pin_plan [list \
  left 0.30 0.70 {s_axi_*} \
  right 0.30 0.70 {m_axi_*} \
  top [format %.3f [expr {$tag_fetch_x - 0.07}]] [format %.3f [expr {$tag_fetch_x + 0.07}]] {tf_axi_*} \
  bottom 0.55 0.95 {clk_* rst_* scan_* ring_* fault_irq}]
