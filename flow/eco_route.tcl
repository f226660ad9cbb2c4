# Late change: detailed route and fill

set out $::env(STAGE_DIR)
set retry [expr {[info exists ::env(ECO_ROUTE_RETRY)] ? $::env(ECO_ROUTE_RETRY) : 0}]
set checkpoint [expr {$retry ? "$out/retry.odb" : "$::env(BUILD)/$::env(DESIGN)/eco/eco.odb"}]
source flow/open.tcl
source flow/eco_ports.tcl
set metrics [dict create design $design]

# Record the wires of the clock nets
# A second try keeps the first one's record and starts from the filled database that the first one saved.
set clock_nets [dict create]
foreach name [clock_net_names $block] {
  dict set clock_nets $name 1
}
if {!$retry} {
  set handle [open $out/clock_nets.txt w]
  puts $handle [join [dict keys $clock_nets] \n]
  close $handle
  write_def $out/eco.def
}

# Fill ahead of the router, as the base does
if {!$retry} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}

# Strip the signal nets of the cells around a walled-in pin
proc strip_around {insts} {
  global block clock_nets
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {round(1.0 * $dbu)}]
  set reach_y [expr {round(0.27 * $dbu)}]
  set windows {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[dict exists $clock_nets [$net getName]] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Take the tree's non-default rule off the clock nets for the route
# The router redoes every wire of a net with a rule: in the slice's repair round it rewired 199 of 738 clock nets with
# the rule on, and none with it off.
set rules {}
dict for {name flag} $clock_nets {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}

proc restore_rules {} {
  global rules
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

# Route the torn nets
# The router can stop on a pin without an access point (DRT-1231) that old wires wall in, and its session is then unfit
# for another try: a second route in the same session started from twice the first one's violations. The nets around
# each such pin are stripped, unless the pin is on a clock net, and the stage runs this step again in a new session
# from the saved database (status 3), as the repair round does.
if {[catch {
  detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log \
    -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 1 -verbose 1
} message]} {
  set handle [open $out/log.txt]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  set walled {}
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: the router named pin $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[dict exists $clock_nets [$net getName]]} {
      error "eco: the router found no access to clock pin $pin"
    }
    lappend walled $inst
  }
  set count [strip_around [lsort -unique $walled]]
  restore_rules
  write_db $out/retry.odb
  puts "eco: router found no access to [llength [lsort -unique $walled]] pins, $count nets around them stripped, routing again"
  exit 3
}
dict set metrics drc [drt::detailed_route_num_drvs]
puts "route: [dict get $metrics drc] violations left by the router"

# Count the clock nets whose wires the router changed
# The router writes every wire back in its own encoding, so the wires are compared as shapes in DEF.
restore_rules
write_def $out/routed.def
set compared [exec $::env(PYTHON_EXE) flow/clock_wires.py $out/eco.def $out/routed.def $out/clock_nets.txt]
puts $compared
regexp {(\d+) of \d+ clock nets rewired} $compared -> rewired
dict set metrics clock_nets_rewired $rewired

# Stop on an antenna violation of the new wires
# The ASAP7 technology LEF carries no antenna rules, so this normally finds nothing.
check_antennas -report_file $out/antenna.txt
if {[ant::antenna_violation_count] > 0} {
  error "eco: [ant::antenna_violation_count] antenna violations on the new wires"
}
write_db $out/final.odb

# Time the ports on extracted parasitics at each corner
# The constraints are read again on the extracted wires, as sign-off reads them, so that the port reference is the
# register nearest the mean of the routed tree.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/route.spef
}
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/route.spef
}
report_port_slacks eco
write_port_paths $out
set parasitics extracted
source flow/report.tcl
