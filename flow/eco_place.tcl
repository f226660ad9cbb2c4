# Late change: tag-fetch pins, NoC budget and repair

set checkpoint $::env(ECO_START)
set clock_tree_built 1
source flow/open.tcl
source flow/eco_ports.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(TIMING_DONT_USE)
set out $::env(STAGE_DIR)
set metrics [dict create design $design]

# Record the start placement and the pins of each net, with each pin's footprint, place and orientation
# The kit draws each cell alike in every threshold voltage, so a swap of flavour in place leaves the wires connected.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] [$inst getLocation] \
      [$inst getOrient]]
  }
  return [lsort $pins]
}

set start [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [footprint $inst]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
set clock_nets [dict create]
foreach name [clock_net_names $block] {
  dict set clock_nets $name 1
}

# Hold every clock cell where it is
set clock_start [clock_cells $block]
foreach name [dict keys $clock_start] {
  [$block findInst $name] setDoNotTouch 1
}
puts "eco: [dict size $clock_start] clock cells held"

# Open a routed start
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Time the base with the new budgets on its own extracted parasitics
  # The constraints are read again on the extracted wires, as sign-off reads them, so that the port reference is the
  # register nearest the mean of the routed tree.
  set spefs {}
  foreach corner $::env(CORNERS) {
    set spef [file dirname $checkpoint]/${design}_$corner.spef
    if {![file exists $spef]} {
      error "eco: no parasitics of the routed start at $spef"
    }
    lappend spefs $corner $spef
  }
  foreach {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  foreach {corner spef} $spefs {
    read_spef -corner $corner $spef
  }

  # Let the resizer estimate the nets that it changes from their placement
  # Every other net keeps its extracted wires. Without a source the resizer gives a changed net no wire at all
  # (EST-0027), as the repair round found on top-10.
  est::set_parasitics_src placement
  report_port_slacks base
  unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
  set base_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
  puts "base: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps with the new budgets,\
    worst hold [format %.1f $base_hold] ps in both modes"
  remove_fillers
}

# Take out the repeaters that the base's repair round put on tag-fetch pin nets
# A repeater stands midway between a north pin and its cell, so after the move it would pull the net back north.
# Its other net joins the pin net, and the repair below sees the pin net whole.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match pin_repeater_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set pin_net ""
  foreach net [list $input $output] {
    foreach bterm [$net getBTerms] {
      if {[string match tf_axi_* [$bterm getName]]} {
        set pin_net $net
      }
    }
  }
  if {$pin_net eq ""} continue
  set other [expr {$pin_net eq $input ? $output : $input}]
  set terms {}
  foreach iterm [$other getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend terms $iterm
    }
  }
  odb::dbInst_destroy $inst
  $pin_net setDoNotTouch 0
  $other setDoNotTouch 0
  foreach iterm $terms {
    $iterm disconnect
    $iterm connect $pin_net
  }
  if {[$other getWire] ne "NULL"} {
    odb::dbWire_destroy [$other getWire]
  }
  odb::dbNet_destroy $other
  incr bypassed
}
puts "eco: $bypassed repeaters taken off tag-fetch pin nets"

# Move the tag-fetch pins from the north edge to the same stretch of the south edge
# Each pin keeps its x, layer and size, so the bus keeps its order and spacing.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pin_nets {}
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match tf_axi_* [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set width [expr {[$box getDX] / double($dbu)}]
    set height [expr {[$box getDY] / double($dbu)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$die yMin] / double($dbu) + $height / 2}]
    place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] -location [list $x $y] \
      -pin_size [list $width $height] -force_to_die_boundary
    incr moved
  }
  if {[$bterm getNet] ne "NULL"} {
    lappend pin_nets [$bterm getNet]
  }
}
puts "eco: $moved tf_axi_ pins moved to the south edge"

# Tear up the pin nets and reconnect them, so that the global router takes them again
# The pin nets are dont_touch from placement, which kept them bare for this move, and odb refuses to reconnect a
# dont_touch net. The mark stays off, so that the repairs below can buffer each pin net along its new route, as the
# base's repair round did along the old one.
foreach net $pin_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch 0
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
}

# Put a repeater on each moved pin net beyond the far edge of the partition over the pins
# A moved pin net runs from the tag-fetch fence, across slice 2 and down to the south edge, about 170 um. Unbuffered,
# top-10b's ECO missed setup on the tag-fetch inputs by 146 ps and slew on 38 pins (runs/eco-trial-1.rst). The
# repeaters stand in a row as wide as the pins' own, in the pins' order, ECO_PIN_GAP um past the partition and
# shifted west until it is clear of the partitions and channels, so that each drives about half the route and the
# part over the slice runs straight down to the pins.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set blocks {}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}

# Order the driven pin nets along the edge
set driven {}
foreach net $pin_nets {
  if {[llength [$net getITerms]] == 0} continue
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  lappend driven [list [expr {([$box xMin] + [$box xMax]) / 2.0}] $net]
}
set driven [lsort -real -index 0 $driven]
set pin_left [lindex $driven 0 0]
set pin_right [lindex $driven end 0]

# Find the partition over the pins and the row past it
set over ""
foreach box $blocks {
  if {[$box xMin] <= $pin_left && $pin_left <= [$box xMax] && ($over eq "" || [$box yMin] < [$over yMin])} {
    set over $box
  }
}
if {$over eq ""} {
  error "eco: no partition over the tag-fetch pins"
}
set gap [expr {round($::env(ECO_PIN_GAP) * $dbu)}]
set row_y [expr {[$over yMax] + $gap}]
set shift 0
foreach box $obstacles {
  if {[$box xMin] <= $pin_right + $shift && $pin_right + $shift <= [$box xMax] && [$box yMin] <= $row_y &&
      $row_y <= [$box yMax]} {
    set shift [expr {min($shift, [$box xMin] - $gap - $pin_right)}]
  }
}
set shift [expr {max($shift, [$core xMin] + $gap - $pin_left)}]

# An output's repeater is ECO_PIN_OUTPUT_REPEATER, which drives the longer half of the route to the pin
set repeaters 0
foreach entry $driven {
  lassign $entry pin_x net
  set cell $::env(ECO_PIN_REPEATER)
  if {[[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT" && [info exists ::env(ECO_PIN_OUTPUT_REPEATER)] &&
      $::env(ECO_PIN_OUTPUT_REPEATER) ne ""} {
    set cell $::env(ECO_PIN_OUTPUT_REPEATER)
  }
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -location [list [expr {($pin_x + $shift) / $dbu}] [expr {$row_y / double($dbu)}]] \
    -buffer_name eco_pin_repeater_$repeaters -net_name eco_pin_net_$repeaters
  incr repeaters
}
puts "eco: $repeaters moved pin nets get a repeater at y [format %.1f [expr {$row_y / double($dbu)}]] um, x\
  [format %.1f [expr {($pin_left + $shift) / $dbu}]] to [format %.1f [expr {($pin_right + $shift) / $dbu}]] um"

# Route an unrouted start whole, and time the moved pins with the new budgets on its routes
# On a routed start the repair times every unchanged net on the base's parasitics, and the moved pin nets on their
# placement, from their cells at the tag-fetch fence to the new pins. The resizer estimates those nets only when it
# first repairs, so a report here would time them with no wire (top-10b read -108 ps of hold).
if {!$routed} {
  foreach {layers adjustment} $::env(ECO_GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_iterations $::env(ECO_GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file $out/congestion_start.rpt
  estimate_parasitics -global_routing
  report_port_slacks eco
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Repair hold to the flow's margin, or to the base's own worst hold where the base was closed to less
# The late change answers for the paths that it changes. Lifting a whole base to a newer margin (top-10b was closed
# to 4.9 ps, and 625 endpoints lay under the flow's 12 ps) would spend the disturbance limit on the base.
set hold_margin $::env(TIMING_HOLD_MARGIN)
if {$routed && $base_hold < $hold_margin} {
  set hold_margin [expr {max(0.0, floor($base_hold * 10) / 10)}]
}
puts "eco: hold repaired to $hold_margin ps"

# Move the hold delay off the enables of clock gates that miss setup, onto the flops' own D pins
# The NoC ready inputs feed a clock gate, which the frozen tree clocks about 170 ps before the port registers, and
# flops that it clocks late at FF. The base's hold buffers on the shared net serve the flops, and at the 65% budget
# they cost the gate its enable's setup (m_axi_awready, -46.8 ps on top-10b). Each hold buffer on a failing enable's
# path is taken out, unless another clock gate behind it would then miss hold, and each flop behind it that then
# misses the hold margin at FF gets hold buffers on its own D pin.
source flow/hold_trim.tcl

proc endpoints_behind {inst} {
  set found {}
  set seen [dict create]
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend found $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc early_delay {inst} {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  return [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
    [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
}

set moved_buffers 0
set gate_buffers 0
set enables {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(TIMING_SETUP_MARGIN)] {
  set pin [get_property $path endpoint]
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend enables [get_full_name $pin]
  }
}
# Each edit below leaves earlier timing paths stale, so every path is found again
foreach name $enables {
  set enable [get_pins $name]
  set path [lindex [find_timing_paths -to $enable -path_delay max -scenes slow] 0]
  set before [get_property $path slack]
  set buffers {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] == 1 && [string match hold* [get_full_name $cell]] &&
        [string match BUF* [get_property $cell ref_name]] && [get_full_name $cell] ni $buffers} {
      lappend buffers [get_full_name $cell]
    }
  }
  foreach buffer $buffers {
    set cell [get_cells $buffer]
    set delay [early_delay $cell]
    set ends [endpoints_behind [sta::sta_to_db_inst $cell]]
    set keep 0
    foreach iterm $ends {
      set pin [get_pins [pin_name $iterm]]
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] &&
          [get_full_name $pin] ne [get_full_name $enable] && [get_property $pin slack_min] - $delay < $hold_margin} {
        set keep 1
      }
    }
    if {$keep || ![unbuffer $cell]} {
      puts "eco: hold buffer $buffer kept on the enable path of [get_full_name $enable]"
      continue
    }
    incr moved_buffers
    foreach iterm $ends {
      set pin [get_pins [pin_name $iterm]]
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set location [lmap value [pin_location $iterm] {expr {$value / double($dbu)}}]
      set count 0
      while {[get_property $pin slack_min] < $hold_margin && $count < $::env(ECO_GATE_HOLD_LIMIT)} {
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -location $location \
          -buffer_name eco_hold_$gate_buffers -net_name eco_hold_net_$gate_buffers
        incr gate_buffers
        incr count
      }
    }
  }
  set after [get_property [lindex [find_timing_paths -to $enable -path_delay max -scenes slow] 0] slack]
  puts "eco: [get_full_name $enable] setup [format %.1f $before] ps, [format %.1f $after] ps with [llength $buffers]\
    hold buffers off its path"
}
puts "eco: $moved_buffers hold buffers taken off failing clock gate enables,\
  $gate_buffers put on the D pins behind them"

# Take hold buffers off the port input paths within ECO_TRIM_SETUP ps of setup where FF hold no longer needs them
# The frozen tree clocks the NoC port registers 60 to 110 ps before the port reference at SS and up to 85 ps after
# it at FF, so the base put up to seven hold buffers on each of these paths, and the 65% budget takes 45 ps of their
# setup. A buffer goes where the worst hold slack at its output, with the scan enable free, keeps the hold margin and
# ECO_TRIM_HOLD_GUARD ps after losing the buffer's FF delay. The flow's own trim counts the slow corner's delay
# there, about twice as much, and would leave every NoC data path of top-10b as it was. This runs ahead of the
# repairs, while every net on these paths still has the base's extraction: after the setup repair the resizer's
# estimates of the nets that it had changed read up to 20 ps better than their global routes.
unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
set trim_ports [get_ports -filter "direction == input" $::env(ECO_TRIM_PORTS)]
set trim_names {}
foreach path [find_timing_paths -from $trim_ports -path_delay max -scenes slow -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_TRIM_SETUP)] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] == 1 && [string match hold* [get_full_name $cell]] &&
        [string match BUF* [get_property $cell ref_name]]} {
      lappend trim_names [get_full_name $cell]
    }
  }
}
set trimmed 0
set trim_names [lsort -unique $trim_names]
foreach name $trim_names {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} continue
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_property $output slack_max] >= $::env(ECO_TRIM_SETUP)} continue
  if {[get_property $output slack_min] - [early_delay $cell] < $hold_margin + $::env(ECO_TRIM_HOLD_GUARD)} continue
  if {[unbuffer $cell]} {
    incr trimmed
  }
}
set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
puts "eco: $trimmed of [llength $trim_names] hold buffers on port input paths within $::env(ECO_TRIM_SETUP) ps\
  of setup taken off"

# Hold the registers and macros on the clock nets through the design and setup repairs, so that neither resizes a
# clock sink and moves a clock pin
# Hold repair is left to buffer the sinks' data pins, which it can't do on a dont_touch cell (RSZ-3009).
set held_sinks {}
foreach name [dict keys $clock_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_sinks $inst
    }
  }
}
puts "eco: [llength $held_sinks] clock sinks held"

# Repair what fails, setup in functional mode and hold with the scan enable free
foreach step $::env(ECO_REPAIR) {
  switch $step {
    design {
      # The design repair can't buffer a net with a held load (RSZ-3006 on top-12r's ECO), so it runs with the sinks
      # free, and any sink that it resized gets its own master back.
      set sink_masters [dict create]
      foreach inst $held_sinks {
        $inst setDoNotTouch 0
        dict set sink_masters $inst [$inst getMaster]
      }
      unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
      repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
      set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
      set restored 0
      dict for {inst master} $sink_masters {
        if {[$inst getMaster] ne $master} {
          replace_cell [$inst getName] [$master getName]
          incr restored
        }
        $inst setDoNotTouch 1
      }
      puts "eco: design repaired, $restored resized clock sinks given their masters back"
    }
    setup {
      # The resizer's own buffer removal stops a routed start with GRT-0703, as in the repair round.
      if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin $::env(TIMING_SETUP_MARGIN) -skip_buffer_removal
      }
    }
    hold {
      foreach inst $held_sinks {
        $inst setDoNotTouch 0
      }
      set held_sinks {}
      unset_case_analysis [get_ports $::env(TIMING_CASE_PORTS)]
      if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(TIMING_SETUP_MARGIN)
      }
      set_case_analysis 0 [get_ports $::env(TIMING_CASE_PORTS)]
    }
    default {
      error "eco: unknown repair step $step"
    }
  }
}
foreach inst $held_sinks {
  $inst setDoNotTouch 0
}

# Give the registers behind the moved input pins ECO_PIN_HOLD_GUARD ps more hold at FF on their own D pins
# The resizer times the moved pin nets on their placement with the average wire of the kit, while the global route
# puts them on M7, which has 40% of that resistance, so FF hold on one of these registers read more than 20 ps worse
# after the global route of top-10b's ECO than the hold repair had left it.
set guarded 0
set guard_margin [expr {$hold_margin + $::env(ECO_PIN_HOLD_GUARD)}]
set pin_inputs [get_ports -filter "direction == input" tf_axi_*]
set guard_ends {}
foreach path [find_timing_paths -from $pin_inputs -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $guard_margin] {
  lappend guard_ends [get_full_name [get_property $path endpoint]]
}
foreach name $guard_ends {
  set pin [get_pins $name]
  set location [lmap value [pin_location [sta::sta_to_db_pin $pin]] {expr {$value / double($dbu)}}]
  set count 0
  while {[get_property $pin slack_min] < $guard_margin && [get_property $pin slack_max] > $::env(ECO_PIN_HOLD_SETUP) &&
      $count < $::env(ECO_GATE_HOLD_LIMIT)} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -location $location \
      -buffer_name eco_pin_hold_$guarded -net_name eco_pin_hold_net_$guarded
    incr guarded
    incr count
  }
}
puts "eco: $guarded hold buffers on [llength $guard_ends] registers behind the moved input pins"

report_port_slacks repaired
puts "repaired: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Legalize the new and resized cells alone
# Every start cell of its own footprint is locked, so that the legalizer cannot shift its neighbours to make room.
if {!$routed} {
  global_route -start_incremental
}
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 2] eq [footprint $inst]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
check_placement -verbose

# Tear up every net whose pins changed or moved, so that the router takes it whole
# A repair leaves pieces of the old wire at a new or resized cell, which the router can't join to the new pin shapes.
# A clock net keeps its wires, and a change to its pins stops the stage.
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  if {[dict exists $clock_nets $name] || [$net getSigType] eq "CLOCK"} {
    error "eco: clock net $name changed its pins"
  }
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
puts "eco: $torn nets with changed pins torn up"

# Route the nets without wires
# On a routed start the global router takes every net that has no wire, around the wires of the others. Its
# incremental mode sent 30 of the moved pin nets of top-10b east round slice 2 through the channel, and the detailed
# route then left tag-fetch inputs at -433 ps and 1,371 ps of slew. A plain route sent none that way, though with the
# base's adjustment on M6 and M7 it still took 33 down the margin west of the slice (ECO_GRT_ADJUSTMENTS).
file delete -force $out/congestion.rpt
if {$routed} {
  foreach {layers adjustment} $::env(ECO_GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_iterations $::env(ECO_GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file $out/congestion.rpt
} else {
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
}

# Count the congested edges that the route left
# The router writes its report only when it leaves congestion. Its incremental mode wrote none on top-10b even where
# it warned of congestion (GRT-0115), so on a start without routing that warning in the log is the measure.
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set handle [open $out/congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
dict set metrics overflow $overflow
puts "eco: $overflow congested edges after the global route"

# Time a routed start with its new nets on their global routes and every other net on the base's extraction
# This is the step's measure of the route that the detailed router will follow. The global route leaves the nets that
# it did not route, the clock nets among them, without parasitics, and the timer prefers any extraction that it has
# read over the resizer's estimates, so the routed nets' estimates replace theirs in a copy of the base's extraction.
# On top-10b's trial database this read 36 ps better than sign-off on the tag-fetch inputs, and within 10 ps of it on
# the NoC inputs and hold (runs/eco-trial-2.rst).
if {$routed} {
  estimate_parasitics -global_routing -spef_file $out/global_route.spef
  foreach {corner spef} $spefs {
    puts [exec $::env(PYTHON_EXE) flow/spef_merge.py $spef $out/global_route_$corner.spef $out/merged_$corner.spef]
    read_spef -corner $corner $out/merged_$corner.spef
  }
  foreach {corner spef} $spefs {
    file delete $out/merged_$corner.spef $out/global_route_$corner.spef
  }
  report_port_slacks routed
  write_port_paths $out
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out/hold_ends.txt
  report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
  set handle [open $out/electrical.txt]
  set violators [regexp -all -line {\(VIOLATED\)$} [read $handle]]
  close $handle
  dict set metrics electrical_violators $violators
  puts "routed: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    $violators pins over their slew or capacitance limit"
}

# Check that the clock trees are as they were
set clock_end [clock_cells $block]
set changed {}
dict for {name cell} $clock_start {
  if {![dict exists $clock_end $name] || [dict get $clock_end $name] ne $cell} {
    lappend changed $name
  }
}
foreach name [dict keys $clock_end] {
  if {![dict exists $clock_start $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "eco: [llength $changed] clock cells changed: [lrange $changed 0 9]"
}
puts "eco: [dict size $clock_end] clock cells unchanged"

# Count the cells that the repair added, removed or resized
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict set metrics cells_added $added
dict set metrics cells_resized $resized
dict set metrics cells_removed $removed
puts "eco: $added cells added, $removed removed and $resized resized by the repair"

write_guides $out/route.guide
write_db $out/eco.odb

# Write the figures
set handle [open $out/metrics.txt w]
dict for {key value} $metrics {
  puts $handle "$key $value"
}
close $handle

# Time an unrouted start on its new global routes
# A routed start is timed after its detailed route, on extracted parasitics.
if {!$routed} {
  estimate_parasitics -global_routing
  report_port_slacks eco
  write_port_paths $out
}
