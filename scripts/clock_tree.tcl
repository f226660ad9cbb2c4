# Clock tree measurement

# Run as: openroad -no_init -no_splash -exit scripts/clock_tree.tcl, with BUILD, LEVEL, CLOCK_STAGE (cts, grt or
# route) and CORNER (slow or fast) set in the environment. Each corner runs in a session of its own.
set build $::env(BUILD)
set level $::env(LEVEL)
set stage $::env(CLOCK_STAGE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $build/$level/clock
file mkdir $out
set tag "$level $stage $corner"

# Targets of the specification
# Mean register arrival of each partition, with its tolerance, and the window of port registers around the mean.
set insertion_target [dict create slow 350 fast 211]
set insertion_tolerance [dict create slow 5 fast 8]
set port_window 30
set partition_window 30

# Stop on any missing input
proc require {path} {
  if {![file exists $path]} {
    puts "clock: FAIL $::tag: missing $path"
    exit 1
  }
  return $path
}

set failures 0
proc miss {text} {
  incr ::failures
  puts "clock: MISS $::tag: $text"
}

# Read the cells, memories and partition views of the corner
set kit_corner [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty -corner $corner [require $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${kit_corner}_nldm_$release]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty -corner $corner [require $platform/lib/NLDM/$macro.lib]
}
set partitions {}
if {$level eq "tcu_top"} {
  set views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "views"}]
  foreach partition {tcu_slice tcu_order} {
    read_liberty -corner $corner [require $build/$partition/$views/${partition}_$corner.lib]
    lappend partitions $partition
  }
}

# Read the stage's database and the functional constraints with the tree built
set database [dict get {cts cts/cts.odb grt grt/grt.odb route route/final.odb} $stage]
read_db [require $build/$level/$database]
set block [ord::get_db_block]
set clock_tree_built 1
read_sdc [require constraints/$level.func.sdc]
set_propagated_clock [all_clocks]

# Estimate or read the parasitics of the stage
source $platform/setRC.tcl
if {$stage eq "cts"} {
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  read_guides [require $build/$level/grt/route.guide]
  estimate_parasitics -global_routing
} else {
  read_spef [require $build/$level/route/route.spef]
}
puts "clock: $tag database and parasitics read"

# Take the register arrivals and their mean
lassign [::clock_arrival::measure clk_core] name pins means
if {![dict size $pins]} {
  puts "clock: FAIL $tag: clk_core reaches no register"
  exit 1
}
set arrivals [dict create]
dict for {pin corners} $pins {
  dict set arrivals [string map {\\ ""} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners $corner]]
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
puts [format "clock: %s %d registers, mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps" \
  $tag [llength $values] $mean $earliest $latest [expr {$latest - $earliest}]]

# Hold a partition's mean to the common insertion target
if {$level ne "tcu_top"} {
  set target [dict get $insertion_target $corner]
  set tolerance [dict get $insertion_tolerance $corner]
  if {abs($mean - $target) > $tolerance} {
    miss [format "insertion %.1f ps, target %d +/- %d ps" $mean $target $tolerance]
  }
}

# Find the port registers through buffers and inverters
proc passes {inst} {
  return [regexp {^(BUFx|HB\dx|INVx)} [[$inst getMaster] getName]]
}
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set port [$bterm getName]
  if {$port in {clk_core clk_ring}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set term [[$iterm getMTerm] getName]
        if {[is_register $inst] && $term in {D SI}} {
          dict lappend port_registers [$inst getName] $port
        } elseif {[passes $inst]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  } else {
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[is_register $driver]} {
        dict lappend port_registers [$driver getName] $port
        break
      }
      if {![passes $driver]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}

# Hold every port register within the window around the mean
set report [open $out/$stage.$corner.ports.csv w]
puts $report "register,arrival_ps,offset_ps,ports"
set worst_early 0.0
set worst_late 0.0
set outside 0
dict for {register ports} $port_registers {
  set clock_pin [string map {\\ ""} $register]/CLK
  if {![dict exists $arrivals $clock_pin]} {
    miss "port register $register has no clock arrival"
    continue
  }
  set offset [expr {[dict get $arrivals $clock_pin] - $mean}]
  set worst_early [expr {min($worst_early, $offset)}]
  set worst_late [expr {max($worst_late, $offset)}]
  puts $report [format "%s,%.1f,%.1f,%s" $register [dict get $arrivals $clock_pin] $offset [join [lsort -unique $ports] " "]]
  if {abs($offset) > $port_window} {
    incr outside
    if {$outside <= 20} {
      miss [format "port register %s at %+.1f ps from the mean (%s)" $register $offset [lindex $ports 0]]
    }
  }
}
close $report
if {$outside > 20} {
  miss "[expr {$outside - 20}] more port registers outside +/- $port_window ps"
}
puts [format "clock: %s %d port registers from %+.1f to %+.1f ps of the mean, %d outside +/- %d ps" \
  $tag [dict size $port_registers] $worst_early $worst_late $outside $port_window]
if {![dict size $port_registers]} {
  miss "no port register found"
}

# At the top, add each partition's own insertion to the arrival at its clock pin
if {$level eq "tcu_top"} {
  foreach partition $partitions {
    set figures [require $build/$partition/clock/route.$corner.txt]
    set handle [open $figures]
    set found [regexp -line {^mean (\S+)} [read $handle] -> inner]
    close $handle
    if {!$found} {
      puts "clock: FAIL $tag: no mean in $figures"
      exit 1
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $partition} continue
      set pin [get_pins [$inst getName]/clk_core]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrival clk_core $corner]} {
        miss "[$inst getName]/clk_core has no clock arrival"
        continue
      }
      set at_pin [sta::time_sta_ui [dict get $arrival clk_core $corner]]
      set offset [expr {$at_pin + $inner - $mean}]
      puts [format "clock: %s %s pin at %.1f ps, registers at %.1f ps, %+.1f ps from the top's mean" \
        $tag [$inst getName] $at_pin [expr {$at_pin + $inner}] $offset]
      if {abs($offset) > $partition_window} {
        miss [format "%s registers at %+.1f ps from the top's mean" [$inst getName] $offset]
      }
    }
  }
}

# Write the figures
set handle [open $out/$stage.$corner.txt w]
puts $handle [format "mean %.1f" $mean]
puts $handle [format "earliest %.1f" $earliest]
puts $handle [format "latest %.1f" $latest]
puts $handle [format "skew %.1f" [expr {$latest - $earliest}]]
puts $handle "port_registers [dict size $port_registers]"
puts $handle [format "port_earliest %.1f" $worst_early]
puts $handle [format "port_latest %.1f" $worst_late]
puts $handle "misses $failures"
close $handle

if {$failures} {
  puts "clock: FAIL $tag: $failures misses"
  exit 1
}
puts "clock: PASS $tag"
