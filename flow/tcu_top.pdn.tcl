# Top level power grid

# Run M8 and M9 straps over the whole die
# M8 carries each rail every 5.4 um, so that each channel and the south strip, 8.37 to 9.86 um tall, has both rails
# over its rows. At a 10.8 um pitch each of them had only one: in run top-10 the west end of the channel above
# u_order dropped 102 mV on VSS and that of the channel below it 69 mV on VDD.
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -extend_to_boundary

# Stack vias from the M5 straps over the top's own rows
# pdngen's default via arrays break the V6 and V8 spacing rules, so every connection above M5 sets a cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M5 pins to M8
set halo [lrepeat 4 $::env(FLOORPLAN_MACRO_HALO)]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tcu_slice -halo $halo
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.114

# Join the ordering partition's M6 pins to M9, since they run parallel to M8
define_pdn_grid -name order -voltage_domains CORE -macro -cells tcu_order -halo $halo
add_pdn_connect -grid order -layers {M6 M9} -cut_pitch 0.114
