# Timing repair on the routed database

# Start from the routed database, or from the one that sign-off judged when its parasitics are given
# A later round of the stage (REPAIR_ROUND above 1, up to ECO_ROUNDS) repairs the last round's routed database on
# that round's own extraction.
set signoff_parasitics [expr {[info exists ::env(PARASITICS_FROM)] && $::env(PARASITICS_FROM) ne ""}]
set round [expr {[info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 1}]
set checkpoint $::env(BUILD)/$::env(DESIGN)/[expr {$signoff_parasitics ? "final" : "route"}]/final.odb
if {$round > 1} {
  set checkpoint $::env(STAGE_DIR)/final.odb
}
puts "repair: round $round from $checkpoint"
source flow/open.tcl
set_dont_use $::env(TIMING_DONT_USE)
set out $::env(STAGE_DIR)
file delete -force $out/eco.odb
set case_ports [get_ports $::env(TIMING_CASE_PORTS)]
define_process_corner -ext_model_index 0 X

# Pick the parasitics that judge the routed database
# PARASITICS_FROM names the parasitics folder of a sign-off run, whose files are named by the kit's corners. Without
# it the route stage's extraction is read. Extraction in this session rewrites the routed wires and drops the router's
# patches, and the first version of this stage, which extracted here before its edits, left 898,473 violations
# to the router, so the stage extracts only after the new routes are saved.
set spefs [dict create]
foreach corner $::env(CORNERS) {
  if {$round > 1} {
    dict set spefs $corner $::env(STAGE_DIR)/route.spef
  } elseif {$signoff_parasitics} {
    dict set spefs $corner $::env(PARASITICS_FROM)/[dict get $corner_names $corner].spef
  } else {
    dict set spefs $corner $::env(BUILD)/$design/route/route.spef
  }
  if {![file exists [dict get $spefs $corner]]} {
    error "repair: no parasitics at [dict get $spefs $corner]"
  }
  puts "repair: $corner parasitics from [dict get $spefs $corner]"
}

# Read the wires, then the constraints, whose port references are taken on those wires as in sign-off
# Each file is read with its own hierarchy divider.
proc read_wires {spefs} {
  dict for {corner path} $spefs {
    set divider /
    set handle [open $path]
    while {[gets $handle line] >= 0 && ![regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {}
    close $handle
    sta::set_path_divider $divider
    read_spef -corner $corner $path
    sta::set_path_divider /
  }
}

read_wires $spefs
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_wires $spefs

# Let the resizer estimate the nets that it changes from their placement, while every other net keeps its extracted
# wires. Without a source it gave its new nets no wire at all (EST-0027): in run top-10 the round's hold repair put
# three buffers on the m_axi_awready net that it judged within the setup margin, and the extraction after the route
# read -34.7 ps behind them, where the round's own last figure was +0.1 ps.
est::set_parasitics_src placement

# Worst setup and hold of each mode
proc worst_slacks {} {
  global case_ports
  set slacks {}
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value $case_ports
    foreach corner $::env(CORNERS) {
      set scene [sta::find_scene $corner]
      lappend slacks setup_${mode}_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
      lappend slacks hold_${mode}_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
  }
  set_case_analysis 0 $case_ports
  return $slacks
}

proc show {label slacks} {
  set words {}
  dict for {key value} $slacks {
    lappend words "$key [format %.1f $value]"
  }
  puts "repair: $label: [join $words {, }]"
}

set before [worst_slacks]
show "routed" $before

# Find the pins over their slew or capacitance limit on the routed wires, at any corner
# The route stage repairs slew on the global routes' estimate, and run order-11 routed a BUFx10 net of 32 loads 2.8 ps
# over the slew limit at FF. repair_design on the routed database ran on wire load models (EST-0027) and changed
# nothing, so such nets are split below by the loads' distance from the driver.
proc electrical_violators {path} {
  report_check_types -max_slew -max_capacitance -violators > $path
  set pins {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "repair: unparsed line in $path: $line"
    }
    lappend pins $pin
  }
  close $handle
  return [lsort -unique $pins]
}
set electrical_pins [electrical_violators $out/electrical_routed.txt]
puts "repair: [llength $electrical_pins] pins over their slew or capacitance limit on the routed wires"

# Read the endpoints that flat timing of the routed hierarchy holds within the hold margin
# The top's own timing reads the partitions' Liberty views, and flat timing of top-10b read hold up to 6.7 ps worse
# at u_order's outputs than they did (review row R13). ECO_FLAT_HOLD names a list that scripts/flat_timing.tcl
# wrote at FF, a pin and its slack in ps on each line.
set flat_ends {}
if {[info exists ::env(ECO_FLAT_HOLD)] && $::env(ECO_FLAT_HOLD) ne ""} {
  set handle [open $::env(ECO_FLAT_HOLD)]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> pin slack]} {
      error "repair: unparsed line in $::env(ECO_FLAT_HOLD): $line"
    }
    if {$slack < $::env(TIMING_HOLD_MARGIN)} {
      lappend flat_ends $pin $slack
    }
  }
  close $handle
  puts "repair: [expr {[llength $flat_ends] / 2}] endpoints within the hold margin in flat timing"
}

# Add the top's own hold misses at FF to the list with ECO_LOAD_HOLD, so that their delay goes on their own D pins
# The ready inputs of the NoC buffers feed a clock gate that the tree clocks early and flops that need hold delay at
# FF; the resizer's buffers on the shared net broke the gate's setup, and the trim that takes them out left the flops
# short (runs/top-12.rst). The trim below runs after these buffers, so it can take the shared ones out.
# Paths that a partition launches keep ECO_BOUNDARY_HOLD_MARGIN instead, since flat timing reads them worse than the
# partitions' views do; their slack is listed less the difference, so that they get the buffers of the larger margin.
if {[info exists ::env(ECO_LOAD_HOLD)] && $::env(ECO_LOAD_HOLD)} {
  set own 0
  set boundary_margin [expr {[info exists ::env(ECO_BOUNDARY_HOLD_MARGIN)] && $::env(ECO_BOUNDARY_HOLD_MARGIN) ne "" ? \
    $::env(ECO_BOUNDARY_HOLD_MARGIN) : $::env(TIMING_HOLD_MARGIN)}]
  set widest [expr {max($boundary_margin, $::env(TIMING_HOLD_MARGIN))}]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$widest - 0.01}]] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![string match */D $pin] || [string match u_slice*/* $pin] || [string match u_order/* $pin]} continue
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    if {[string match u_slice*/* $start] || [string match u_order/* $start]} {
      set slack [expr {$slack - ($boundary_margin - $::env(TIMING_HOLD_MARGIN))}]
    }
    if {$slack < $::env(TIMING_HOLD_MARGIN)} {
      lappend flat_ends $pin $slack
      incr own
    }
  }
  puts "repair: $own endpoints of the top's own timing within the hold margin get their delay on their D pins"
}

# ECO_PORT_WINDOW moves the port registers that the routed tree clocks further than it from the mean (below)
set port_window [expr {[info exists ::env(ECO_PORT_WINDOW)] ? $::env(ECO_PORT_WINDOW) : ""}]
# Only the first round moves port registers: top-15's second round found no leaf within reach for the registers
# still outside, and a later round's moves would be judged on its own placement estimate again.
if {$round > 1} {
  set port_window ""
}

set ports_outside 0
if {$port_window ne ""} {
  source flow/port_registers.tcl
  set ports_outside [port_registers::outside $port_window]
  puts "repair: $ports_outside port registers outside $port_window ps of the mean on the routed parasitics"
}
# ECO_PORT_PADS (a name pattern) takes the tree stage's balance pads out above late port registers, in the first round
set port_pads [expr {[info exists ::env(ECO_PORT_PADS)] && $round == 1 ? $::env(ECO_PORT_PADS) : ""}]
set pads_out {}
if {$port_pads ne ""} {
  source flow/port_registers.tcl
  set pads_out [port_registers::unpad repair $::env(GRT_PORT_WINDOW) $port_pads 0]
  puts "repair: [llength $pads_out] balance pads to take out above late port registers on the routed parasitics"
}
set missed [expr {[llength $electrical_pins] > 0 || [llength $flat_ends] > 0 || $ports_outside > 0 || [llength $pads_out] > 0}]
# The first round repairs what lies within the flow's margins. A later round costs a route session of 20 to 30
# minutes whatever its size, since the router sweeps the whole die twice (runs/release-1.rst), so it runs only where
# the last round's routed database misses sign-off's own limit, ECO_LATER_SETUP_MARGIN and ECO_LATER_HOLD_MARGIN (0 ps);
# order-14's first round left setup +9.9 ps and hold +4.8 ps, inside sign-off's limits and just outside the margins.
set setup_margin $::env(TIMING_SETUP_MARGIN)
set hold_margin $::env(TIMING_HOLD_MARGIN)
if {$round > 1} {
  set setup_margin [expr {[info exists ::env(ECO_LATER_SETUP_MARGIN)] ? $::env(ECO_LATER_SETUP_MARGIN) : 0}]
  set hold_margin [expr {[info exists ::env(ECO_LATER_HOLD_MARGIN)] ? $::env(ECO_LATER_HOLD_MARGIN) : 0}]
}
dict for {key value} $before {
  if {[string match setup_shift_* $key]} continue
  if {$value < [expr {[string match setup_* $key] ? $setup_margin : $hold_margin}]} {
    set missed 1
  }
}
if {!$missed} {
  puts "repair: setup and hold at least $setup_margin and $hold_margin ps and no pin over its limit, database passed on unchanged"
  if {$checkpoint ne "$out/final.odb"} {
    file copy -force $checkpoint $out/final.odb
  }
  set parasitics extracted
  source flow/report.tcl
  exit
}
set start [clock milliseconds]

# Record each cell and the pins of each net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  return [lsort $pins]
}

# Find the nets of the clock trees, from each clock port through buffers, inverters and clock gates
proc clock_net_names {} {
  global block
  set names [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $names [$net getName]]} continue
    dict set names [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $names]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
foreach name [clock_net_names] {
  dict set clock_nets $name 1
}

# Free the gaps that the fillers took, and follow the edits in the global router
set count [llength [$block getInsts]]
remove_fillers
puts "repair: [expr {$count - [llength [$block getInsts]]}] fillers removed"
set_global_routing_layer_adjustment [join $::env(ROUTING_LAYERS) -] $::env(GRT_LAYER_ADJUSTMENT)
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Bring the port registers back to the mean of the routed tree (flow/port_registers.tcl)
# Run top-12's global route stage judged the clock wires 50 ps slower than they routed (691.7 against 641.1 ps of
# insertion), and the registers that it moved on that estimate came up to 60 ps after the routed mean, where sign-off's
# port skew allows 45.45 ps, behind a BUFx2 that fed its copies. On the routed wires the buffer above the leaves of the
# registers outside ECO_PORT_WINDOW is resized, and the registers still outside go to copies of leaves near the mean.
# The clock nets whose pins these change are the only clock nets that this round routes again.
set port_clock_nets {}
if {[llength $pads_out]} {
  lappend port_clock_nets {*}[port_registers::unpad repair $::env(GRT_PORT_WINDOW) $port_pads]
}
if {$ports_outside > 0} {
  set port_clock_nets [port_registers::drive repair $port_window]
  lappend port_clock_nets {*}[port_registers::move repair $port_window $::env(GRT_PORT_REACH) $::env(GRT_PORT_LEAF_SIZE) eco_]
}
if {[llength $port_clock_nets]} {
  set port_clock_nets [lsort -unique $port_clock_nets]
  puts "repair: [llength $port_clock_nets] clock nets changed by the port register moves and pad removals"
}

# Split each data net with a pin over its limit: the loads beyond the median distance from the driver get a buffer of
# their own at their centroid, which takes about half the wire and pin load off the driver and shortens both halves.
# A clock net is left to the tree and named, since its pins must not change here.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set split_nets [dict create]
foreach name $electrical_pins {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "repair: no pin $name in the database"
  }
  set net [$iterm getNet]
  if {[dict exists $clock_nets [$net getName]]} {
    puts "repair: $name is on clock net [$net getName], which this round does not change"
    continue
  }
  dict set split_nets [$net getName] $net
}
set dbu [$block getDbUnitsPerMicron]
set split 0
set repeated {}
dict for {name net} $split_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_location $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq ""} {
    puts "repair: net $name has no driver and is not changed"
    continue
  }
  if {[llength $loads] < 2} {
    lappend repeated $net
    continue
  }
  lassign $driver x0 y0
  set ranked {}
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry distance iterm x y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {$sum_x / double([llength $far]) / $dbu}] [expr {$sum_y / double([llength $far]) / $dbu}]]
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $pins -location $location \
    -buffer_name slew_split_$split -net_name slew_split_net_$split
  puts "repair: net $name split, [llength $far] of [llength $loads] loads behind slew_split_$split at\
    [format {%.1f %.1f} {*}$location] um, [format %.1f [expr {[lindex $far 0 0] / double($dbu)}]] um and more from the driver"
  incr split
}
puts "repair: $split nets split for slew or capacitance"

# A net with one load, or a pin net, gets a repeater midway between its driver and its load
# The tag-fetch pin nets are kept bare from placement for the late change (dont_touch); a base that leaves one over
# its slew limit fails sign-off, so the round frees the net and names the repeater pin_repeater_N, which the late
# change takes out with the pin's move.
proc terminal_location {net output} {
  foreach iterm [$net getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return [pin_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}
set repeaters 0
foreach net $repeated {
  set name [$net getName]
  set from [terminal_location $net 1]
  set to [terminal_location $net 0]
  if {$from eq "" || $to eq ""} {
    error "repair: net $name has a pin over its limit and no driver or load to place a repeater between"
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  set sta_net [get_nets $name]
  if {[$net isDoNotTouch]} {
    unset_dont_touch $sta_net
  }
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net $sta_net -location $location \
    -buffer_name pin_repeater_$repeaters -net_name pin_repeater_net_$repeaters
  puts "repair: net $name gets pin_repeater_$repeaters at [format {%.1f %.1f} {*}$location] um,\
    [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]] um from driver to load"
  incr repeaters
}
puts "repair: $repeaters repeaters on nets of one load"

# Delay each listed endpoint by a buffer for each 10 ps that it lacks of the margin, where its setup slack allows
# A pin inside a partition is left alone and named, since the partitions are not changed here.
set delayed 0
foreach {pin slack} $flat_ends {
  if {[llength [get_pins -quiet $pin]] != 1} {
    puts "repair: flat hold endpoint $pin is not a pin of the top, left alone"
    continue
  }
  set count [expr {int(ceil(($::env(TIMING_HOLD_MARGIN) - $slack) / 10.0))}]
  set setup [get_property [get_pins $pin] slack_max]
  if {$setup < 30.0 * $count} {
    puts "repair: $pin at [format %.1f $slack] ps of hold has [format %.1f $setup] ps of setup, too little for $count hold buffers"
    continue
  }
  set location [lmap value [pin_location [sta::sta_to_db_pin [get_pins $pin]]] {expr {$value / double($dbu)}}]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $pin] -location $location \
      -buffer_name flat_hold_$delayed -net_name flat_hold_net_$delayed
    incr delayed
  }
  puts "repair: $pin at [format %.1f $slack] ps of hold gets $count hold buffers on its D pin"
}
puts "repair: $delayed hold buffers on listed D pins"

# Take out hold buffers that a setup path crosses where the hold checks behind them no longer need them
# In run top-10 the NoC read inputs crossed five to seven hold buffers with 33 to 44 ps of hold slack left at FF,
# and missed setup by up to 16.9 ps at SS (flow/hold_trim.tcl).
# The hold trim's single-net estimate (est::estimate_parasitic_net) reads the block's routing layers, which the
# parasitics estimator learns only when a resizer command or a full estimate runs: in a session where none had, it
# stopped OpenROAD with signal 11 in est::EstimateParasitics::computeAverageCutResistance (top-12r's third round,
# top-15's second, twice). A full estimate made at the start of the round instead left the filler removal's edits
# pending in the estimator, and the first insert_buffer then stopped with EST-0104 (top-15). So where this round has
# inserted no buffer yet, one full estimate runs here, the extracted wires are read again, and the clock nets that the
# port register moves changed are estimated again on their own.
set trim 1
if {$split == 0 && $repeaters == 0 && $delayed == 0} {
  estimate_parasitics -placement
  read_wires $spefs
  foreach name $port_clock_nets {
    est::estimate_parasitic_net [get_nets $name]
  }
  puts "repair: no buffer inserted yet, so one full estimate and the extracted wires again before the hold trim"
  # A hold buffer taken out after this estimate left the estimator stale: the first resizer command stopped with
  # EST-0104, and with the estimate, the wires and the changed net's estimate made again after the removal, the hold
  # repair stopped with RSZ-0074 on that net's stale global route (top-15's database on sign-off's parasitics with
  # the closure constraints' derate, one buffer removed). Such a round keeps its hold buffers.
  set trim 0
  puts "repair: the hold trim is left out in this round"
}
if {$trim} {
  source flow/hold_trim.tcl
  trim_hold_buffers repair $case_ports $out database
}

# Repair hold in shift mode, then in functional mode, and setup last
# The resizer estimates the nets that it changes, and the extraction after the new routes judges them.
set_case_analysis 1 $case_ports
repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -setup_margin $::env(TIMING_SETUP_MARGIN)
set_case_analysis 0 $case_ports
repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -setup_margin $::env(TIMING_SETUP_MARGIN)
# The resizer's own buffer removal is left out for the reason in flow/hold_trim.tcl.
# ECO_SETUP_REPAIR_MARGIN (ps), where set, replaces TIMING_SETUP_MARGIN as the setup repair's target, for a level
# whose changed nets route slower than their placement estimate (flow/eco.mk).
# The resizer's rebuffering can stop with RSZ-0074 on a net whose stored global route it cannot follow: eco-4's
# second round stopped on net _09106_, three pins in two neighbouring routing cells, which no round had changed. The
# repair then runs again without rebuffering, which leaves it sizing, threshold swaps, pin swaps and cloning.
set setup_repair_margin [expr {[info exists ::env(ECO_SETUP_REPAIR_MARGIN)] && $::env(ECO_SETUP_REPAIR_MARGIN) ne "" ? \
  $::env(ECO_SETUP_REPAIR_MARGIN) : $::env(TIMING_SETUP_MARGIN)}]
if {[catch {repair_timing -setup -setup_margin $setup_repair_margin -skip_buffer_removal} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "repair: the setup repair stopped with RSZ-0074 ($message), so it runs again without rebuffering"
  repair_timing -setup -setup_margin $setup_repair_margin -skip_buffer_removal -skip_buffering
}

# Place the new and resized cells in the gaps, with every unchanged cell locked
# Resized cells stay free, since a larger one must be able to move off its neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the new, resized and removed cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [dict get $masters $name]]} {
    incr removed
  }
}
puts "repair: $added cells added, $resized resized, $removed removed"

# Strip the wires of every net whose pins changed or moved
set stripped [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[dict exists $clock_nets $name] && $name ni $port_clock_nets} {
    set was [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    set now [net_pins $net]
    foreach pin $was { if {$pin ni $now} { puts "repair: $name had $pin" } }
    foreach pin $now { if {$pin ni $was} { puts "repair: $name has $pin" } }
    error "repair: clock net $name changed its pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set stripped $name 1
}
puts "repair: wires of [dict size $stripped] nets with changed pins stripped"

global_route -end_incremental -congestion_report_file $out/congestion.rpt

# The round's own view of its result: extracted wires on unchanged nets, placement estimates on changed ones
show "edited, before the route" [worst_slacks]

# Save the edited database and the clock nets for the route
foreach name $port_clock_nets {
  dict set clock_nets $name 1
}
set handle [open $out/clock_nets.txt w]
puts $handle [join [dict keys $clock_nets] \n]
close $handle
set handle [open $out/clock_nets_changed.txt w]
puts $handle [join $port_clock_nets \n]
close $handle
write_db $out/eco.odb
puts "repair: edits took [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"
