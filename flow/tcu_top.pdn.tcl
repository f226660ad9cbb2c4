# Top level power grid

# Run M8 and M9 straps over the whole die
# M8 carries each rail every 5.4 um, so that each channel and the south strip, 8.37 to 9.86 um tall, has both rails
# over its rows. At a 10.8 um pitch each of them had only one: in run top-10 the west end of the channel above
# u_order dropped 102 mV on VSS and that of the channel below it 69 mV on VDD.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.7 -extend_to_boundary

# Stack vias from the M5 straps over the top's own rows
# pdngen's default via arrays break the V6 and V8 spacing rules, so every connection above M5 sets a cut pitch.
# A stack from an M5 strap to an M8 strap leaves an M6 pad as tall as the M8 strap is wide, over M6's maximum width
# (rule M6.W.2); the pdn stage splits each such stack into narrower arrays (flow/grid_vias.tcl).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' power pins to the top's straps
# A macro grid's halo also keeps the core's M5 straps away from the partition, and the first rows of a channel lie
# inside the halo: in run top-10 the rails of the channel rows next to a partition's edge met no M5 strap, and the
# drop grew along them to the channels' west ends (63 mV on VDD, 85 mV on VSS). Each edge that faces a channel of
# rows therefore has a halo of PDN_CHANNEL_HALO, small enough that the straps reach the first row's rails, and only
# the edges that face the core's boundary keep the full halo, where pdngen could not fill the sliver between the
# partition and the edge (PDN-0179). With no halo at all (run top-11) the straps came within 1.2 um of the
# partitions' M5 pin edges, and the detailed route stalled at 131 violations, most of them on M5.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set edge_halo $::env(FLOORPLAN_MACRO_HALO)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {tcu_slice tcu_order}} continue
  set box [$inst getBBox]
  set halo {}
  foreach {side gap} [list left [expr {[$box xMin] - [$core xMin]}] bottom [expr {[$box yMin] - [$core yMin]}] \
      right [expr {[$core xMax] - [$box xMax]}] top [expr {[$core yMax] - [$box yMax]}]] {
    lappend halo [expr {$gap < 2 * $edge_halo * $dbu ? $edge_halo : $::env(PDN_CHANNEL_HALO)}]
  }
  set name grid_[$inst getName]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances [$inst getName] -halo $halo
  if {$master eq "tcu_slice"} {
    # The slices' M5 pins join M8
    add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch 0.114
  } else {
    # The ordering partition's M6 pins join M9, since they run parallel to M8
    add_pdn_connect -grid $name -layers {M6 M9} -cut_pitch 0.114
  }
  puts "pdn: [$inst getName] halo $halo um (left bottom right top)"
}
