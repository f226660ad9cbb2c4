# Ordering partition: gated branches of the tree
# The tree builder gives each clock gate a subtree of its own, with a root buffer under the gate and a double-spaced
# root net. The 128 write-strobe gates of u_write stand side by side, so those root nets crowded the routing there,
# and the gate and its root buffer put the 2,048 strobe registers about 25 ps after the other registers.

proc gate_driven_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[gate_driven_nets [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc gate_flops {net} {
  set flops {}
  foreach member [gate_driven_nets $net] {
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $flops
}

proc pin_arrival_slow {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival [get_name [lindex [all_clocks] 0]] slow]]
}

# Take the double spacing off every net below a clock gate
# A gated subtree here is 16 to 128 registers within a few microns, where the rule only costs tracks.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set stripped 0
foreach inst $gates {
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  foreach net [gate_driven_nets [$output getNet]] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr stripped
    }
  }
}
puts "cts: non-default rule taken off $stripped nets below [llength $gates] clock gates"

# Give a tree buffer's far sinks a copy of the buffer among them
# The builder hung six port registers of one gated branch, at both ends of the north edge, on a single net from a
# buffer in the middle (144 um of sink spread), and that net's routed slew was 64.4 ps at TT in run order-10. Sinks
# more than CTS_SPLIT_REACH um from their buffer go to a copy fed from the same net, one copy for each side. Only
# registers move, since the upper tree's buffers stand far apart by design.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CTS_SPLIT_REACH) * $dbu}]
set drivers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend drivers $inst
  }
}
set split 0
foreach inst $drivers {
  set net [[$inst findITerm Y] getNet]
  set source [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $source eq "NULL"} continue
  lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set dx [expr {$x - $driver_x}]
    set dy [expr {$y - $driver_y}]
    if {abs($dx) + abs($dy) <= $reach} continue
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx < 0 ? "west" : "east"}]
    } else {
      set side [expr {$dy < 0 ? "south" : "north"}]
    }
    dict lappend sides $side $iterm
  }
  dict for {side far} $sides {
    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_far_$split]
    set copy_net [odb::dbNet_create $block clknet_far_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set count [llength $far]
    $copy setLocation [expr {$sum_x / $count - [[$copy getMaster] getWidth] / 2}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    puts "cts: $count sinks of [$net getName] $side of its buffer moved to [$copy getName]"
    incr split
  }
}
puts "cts: $split copies of tree buffers for sinks beyond $::env(CTS_SPLIT_REACH) um"

# Mean arrival of each gate's registers against the mean of all registers
proc gate_offsets {gates} {
  global clock
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival $clock slow]
  set offsets [dict create]
  foreach inst $gates {
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set pins [gate_flops [$output getNet]]
    if {![llength $pins]} continue
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [pin_arrival_slow $pin]}]
    }
    dict set offsets [$inst getName] [expr {$total / [llength $pins] - $mean}]
  }
  return $offsets
}

proc clock_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc spread_of {offsets} {
  set worst 0.0
  dict for {name offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

# Bring each gate's registers towards the mean
# A gate whose registers are more than CTS_GATE_LIFT ps late takes its clock from the input of the buffer that drove
# it, one buffer earlier. A gate whose registers are more than CTS_GATE_DELAY ps early gets a buffer at its clock pin.
# A lift is undone where it left the registers further from the mean than before.
set offsets [gate_offsets $gates]
puts [format "cts: %d clock gates, registers up to %.1f ps from the mean" [dict size $offsets] [spread_of $offsets]]
# The delay buffers go in first: a lift edits the database behind the parasitics estimator, and insert_buffer after
# such an edit stops with EST-0104 (inconsistent parasitics state), as it did on the order's tree at ten threads.
set moves {}
foreach inst $gates {
  set name [$inst getName]
  if {![dict exists $offsets $name]} continue
  set offset [dict get $offsets $name]
  if {$offset >= -$::env(CTS_GATE_DELAY)} continue
  set feed [[$inst findITerm CLK] getNet]
  set safe [string map {\\ "" [ "" ] "" . _} $name]
  insert_buffer -net [$feed getName] -load_pins [get_pins $name/CLK] -buffer_cell $::env(CTS_GATE_DELAY_BUFFER) \
    -buffer_name clkdelay_$safe -net_name clkdelay_net_$safe
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  lappend moves $inst delay $feed $offset
}
foreach inst $gates {
  set name [$inst getName]
  if {![dict exists $offsets $name]} continue
  set offset [dict get $offsets $name]
  set clock_pin [$inst findITerm CLK]
  set feed [$clock_pin getNet]
  if {$offset > $::env(CTS_GATE_LIFT)} {
    set driver [clock_driver $inst]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    lappend moves $inst lift $feed $offset
  }
}
set offsets [gate_offsets $gates]
set undone 0
foreach {inst kind feed offset} $moves {
  if {$kind ne "lift" || abs([dict get $offsets [$inst getName]]) <= abs($offset)} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $feed
  incr undone
}
set offsets [gate_offsets $gates]
set mean [mean_clock_arrival $clock slow]
puts [format "cts: %d gates moved, %d lifts undone; registers now up to %.1f ps from the mean, which is %.1f ps" \
  [expr {[llength $moves] / 4}] $undone [spread_of $offsets] $mean]

# Delay the port registers that the tree clocks early
# A port's budget follows the mean register arrival, and in run order-10 one port register (alloc_read_entry[1])
# was 42.3 ps early at SS. Each port register more than CTS_PORT_WINDOW ps early gets the smallest pad buffer at its
# clock pin, which stays where it brings the register closer to the mean.
proc port_flops {} {
  global block
  set flops {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] in {D SI}} {
            lappend flops $inst
          } elseif {[regexp {^(BUFx|HB\dx|INVx)} $master]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
    } else {
      while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
          lappend flops $driver
          break
        }
        if {![regexp {^(BUFx|HB\dx|INVx)} $master]} break
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return [lsort -unique $flops]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [mean_clock_arrival $clock slow]
set pad_cell [lindex $::env(CTS_PAD_BUFFERS) 0]
set padded {}
foreach inst [port_flops] {
  set name [$inst getName]
  set pin [get_pins $name/CLK]
  if {[catch {pin_arrival_slow $pin} arrival]} continue
  set offset [expr {$arrival - $mean}]
  if {$offset >= -$::env(CTS_PORT_WINDOW)} continue
  set feed [[$inst findITerm CLK] getNet]
  set safe [string map {\\ "" [ "" ] "" . _} $name]
  insert_buffer -net [$feed getName] -load_pins $pin -buffer_cell $pad_cell \
    -buffer_name clkport_$safe -net_name clkport_net_$safe
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  lappend padded $inst $feed $offset
}

# Take a pad out again where it left its register farther from the mean
estimate_parasitics -placement
sta::worst_slack_cmd max
set kept 0
foreach {inst feed offset} $padded {
  set name [$inst getName]
  set trial [expr {[pin_arrival_slow [get_pins $name/CLK]] - $mean}]
  if {abs($trial) < abs($offset)} {
    puts [format "cts: port register %s %.1f ps early, now %+.1f ps of the mean with %s" $name [expr {-$offset}] $trial $pad_cell]
    incr kept
    continue
  }
  set pad_net [[$inst findITerm CLK] getNet]
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isOutputSignal]} { set pad [$iterm getInst] }
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $feed
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts "cts: [expr {[llength $padded] / 3}] port registers padded, $kept pads kept"
