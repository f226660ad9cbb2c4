# Repair round: route, fill and timing

set out $::env(STAGE_DIR)
set checkpoint $out/eco.odb
if {![file exists $checkpoint]} {
  puts "repair: nothing to route"
  exit
}
source flow/open.tcl
define_process_corner -ext_model_index 0 X
set start [clock milliseconds]

# Record the wires of the clock nets
set clock_nets [dict create]
set handle [open $out/clock_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set clock_nets $name 1
}
close $handle
set changed_clock_nets {}
if {[file exists $out/clock_nets_changed.txt]} {
  set handle [open $out/clock_nets_changed.txt]
  set changed_clock_nets [split [string trim [read $handle]] \n]
  close $handle
}
write_def $out/eco.def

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
# The router redoes every wire of a net with a rule, and with the rule on it rewired 199 of 738 clock nets of slice-10
# in 57 min. With it off for the route, no clock net was rewired and the route took 6 min. A clock net that the round
# changed on purpose (the port register moves) is routed anew anyway, and keeps its rule.
set rules {}
dict for {name flag} $clock_nets {
  if {$name in $changed_clock_nets} continue
  set net [$block findNet $name]
  # A pad's output net that the round removed is gone
  if {$net eq "NULL"} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "repair: rule taken off [expr {[llength $rules] / 2}] clock nets for the route"

proc restore_rules {} {
  global rules
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

# Route the stripped nets
# The router can stop on a pin without an access point (DRT-1231) that old wires wall in, and its session is then unfit
# for another try: a second route in the same session started from twice the first one's violations. The nets around
# each such pin are stripped, unless the pin is on a clock net, and the stage runs this step again in a new session.
if {[catch {
  detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log \
    -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 1 -verbose 1
} message]} {
  set handle [open $out/log.txt]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $pins]} {
    error "repair: detailed route failed: $message"
  }
  set walled {}
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "repair: the router named pin $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[dict exists $clock_nets [$net getName]]} {
      error "repair: the router found no access to clock pin $pin"
    }
    lappend walled $inst
  }
  set count [strip_around [lsort -unique $walled]]
  restore_rules
  write_db $checkpoint
  puts "repair: router found no access to [llength [lsort -unique $walled]] pins, $count nets around them stripped, routing again"
  exit 3
}
dict set metrics drc [drt::detailed_route_num_drvs]
puts "repair: [dict get $metrics drc] violations left by the router"

# Count the clock nets whose wires the router changed
# The router writes every wire back in its own encoding, so the wires are compared as shapes in DEF.
restore_rules
write_def $out/routed.def
set compared [exec $::env(PYTHON_EXE) flow/clock_wires.py $out/eco.def $out/routed.def $out/clock_nets.txt]
puts $compared
regexp {(\d+) of \d+ clock nets rewired} $compared -> rewired
dict set metrics clock_nets_rewired $rewired
puts "repair: [llength $changed_clock_nets] of the clock nets were changed on purpose by the port register moves"

# Fill and save
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $out/final.odb
puts "repair: route and fill took [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"

# Time on new extraction, with the port references taken on its wires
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
set parasitics extracted
source flow/report.tcl
