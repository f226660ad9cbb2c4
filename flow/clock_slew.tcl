# Clock pin slew at the typical corner
#
# Sign-off limits the slew at every clock pin at the typical corner (60 ps on ASAP7), which no stage before it timed.
# On run order-14 a BUFx12 leaf of eight write strobe registers spread over 20 x 32 um, routed as one chain from the
# registers nearest its buffer to the farthest, reached 66.7 ps at TT at its last register after 21 ps of wire. The
# tree stage's placement estimate read under 40 ps there, the global route's estimate 59.9 ps, and the global route's
# estimate named every net that the routed database had over 50 ps at TT (runs/order-14.rst).
#
# clock_slew::sinks returns the clock pins of the level's own registers, clock gates and memories, each as
# {iterm pin}. clock_slew::worst PIN SCENE returns the larger of the rising and falling slew at the pin in SCENE (ps).
# clock_slew::split TAG TARGET SCENE gives each clock net with a sink over TARGET ps in SCENE a parallel copy of its
# buffer, fed from the buffer's own input net, for the half of its sinks that lies away from the buffer along the
# longer side of their bounding box, placed at their centre.
#
# clock_slew::repeat TAG TARGET SCENE gives each clock net on which any input pin, a tree buffer's too, reads over
# TARGET ps in SCENE a repeater, a copy of its buffer midway between the buffer and the centre of its loads, which
# then drives all the loads; with APPLY 0 it only prints the nets over TARGET. Nets that reach a hardened partition (BLOCK_MASTERS) are left, since the tree stage
# balances those branches. It returns the number of repeaters. A parallel copy does not serve such a net: on the
# top's tree of run top-17 a BUFx16f 120 um from its eight leaf buffers gave them 264 ps at SS, and copies at the
# leaves moved the long wire to their own inputs, which then read 533 ps. The caller brackets it with an incremental global route
# and a legalization. It returns the number of copies. clock_slew::report TAG SCENE prints the worst sink and returns
# its slew.

namespace eval clock_slew {
  variable serial 0
}

proc clock_slew::sinks {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set names $::env(CTS_MEMORY_CLOCK_PIN)
    } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
      set names CLK
    } else {
      continue
    }
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend found [list $iterm [get_pins [$inst getName]/$name]]
    }
  }
  return $found
}

# Find the nets of the clock trees, from each clock port through buffers, inverters and clock gates
proc clock_slew::nets {} {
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

# Return every input pin on the clock nets that reach no hardened partition, each as {iterm pin}
proc clock_slew::tree_pins {} {
  global block
  set partitions [expr {[info exists ::env(BLOCK_MASTERS)] ? $::env(BLOCK_MASTERS) : ""}]
  set found {}
  foreach name [nets] {
    set net [$block findNet $name]
    set pins {}
    set reaches 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $partitions} {
        set reaches 1
        break
      }
      lappend pins [list $iterm [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
    if {!$reaches} {
      lappend found {*}$pins
    }
  }
  return $found
}

proc clock_slew::worst {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [list $scene] max 0 3]
      if {![string is double -strict $value]} {
        error "clock_slew: no slew at [get_full_name $pin] in $scene ('$value')"
      }
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

proc clock_slew::report {tag scene} {
  set worst 0.0
  set where ""
  set count 0
  foreach sink [sinks] {
    lassign $sink iterm pin
    set slew [worst $pin [sta::find_scene $scene]]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  if {!$count} {
    error "$tag: no clock pin found"
  }
  puts [format "$tag: worst clock pin slew %.1f ps at %s in %s, over %d clock pins" $worst $where $scene $count]
  return $worst
}

proc clock_slew::split {tag target scene} {
  global block
  variable serial
  set handle [sta::find_scene $scene]
  set over [dict create]
  foreach sink [sinks] {
    lassign $sink iterm pin
    set slew [worst $pin $handle]
    if {$slew > $target} {
      dict lappend over [[$iterm getNet] getName] [list [[$iterm getInst] getName] $slew]
    }
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set copies 0
  dict for {name slow} $over {
    set net [$block findNet $name]
    set worst [tcl::mathfunc::max {*}[lmap entry $slow {lindex $entry 1}]]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
      puts [format "$tag: %s (%.1f ps in %s) has no buffer to copy, left" $name $worst $scene]
      continue
    }
    if {[llength $sinks] < 2} {
      puts [format "$tag: %s (%.1f ps in %s) has one sink, left" $name $worst $scene]
      continue
    }
    set source [[$driver findITerm A] getNet]
    set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set sorted [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap entry $low {lindex $entry 1}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap entry $high {lindex $entry 1}]] / double([llength $high])}]
    set far [expr {abs($low_mean - $at) > abs($high_mean - $at) ? $low : $high}]
    while {[$block findInst clkbuf_slew_$serial] ne "NULL" || [$block findNet clknet_slew_$serial] ne "NULL"} {
      incr serial
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_slew_$serial]
    set copy_net [odb::dbNet_create $block clknet_slew_$serial]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set iterm [lindex $entry 0]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set count [llength $far]
    set x [expr {$sum_x / $count - [[$copy getMaster] getWidth] / 2}]
    set y [expr {$sum_y / $count}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "$tag: %s (%.1f ps in %s, %d sinks over %.1f x %.1f um): %d sinks to %s at %.1f %.1f um" \
      $name $worst $scene [llength $sinks] [expr {$width / $dbu}] [expr {$height / $dbu}] $count [$copy getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr copies
    incr serial
  }
  puts "$tag: [dict size $over] clock nets with a pin over $target ps in $scene, $copies buffers copied"
  return $copies
}

proc clock_slew::repeat {tag target scene {apply 1}} {
  global block
  variable serial
  set handle [sta::find_scene $scene]
  set over [dict create]
  foreach entry [tree_pins] {
    lassign $entry iterm pin
    set slew [worst $pin $handle]
    if {$slew > $target} {
      set name [[$iterm getNet] getName]
      if {![dict exists $over $name] || [dict get $over $name] < $slew} {
        dict set over $name $slew
      }
    }
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set repeaters 0
  dict for {name worst} $over {
    if {!$apply} {
      puts [format "$tag: %s at %.1f ps in %s" $name $worst $scene]
      continue
    }
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "$tag: %s (%.1f ps in %s) has no buffer to repeat, left" $name $worst $scene]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    while {[$block findInst clkbuf_repeat_$serial] ne "NULL" || [$block findNet clknet_repeat_$serial] ne "NULL"} {
      incr serial
    }
    set repeater [odb::dbInst_create $block [$driver getMaster] clkbuf_repeat_$serial]
    set repeater_net [odb::dbNet_create $block clknet_repeat_$serial]
    $repeater_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $repeater_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    set x [expr {round(($driver_x + $centre_x) / 2 - [[$repeater getMaster] getWidth] / 2)}]
    set y [expr {round(($driver_y + $centre_y) / 2)}]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts [format "$tag: %s (%.1f ps in %s, %d loads, their centre %.1f um from %s): %s at %.1f %.1f um drives them" \
      $name $worst $scene [llength $loads] [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $dbu}] \
      [$driver getName] [$repeater getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr repeaters
    incr serial
  }
  puts "$tag: [dict size $over] clock nets with a pin over $target ps in $scene, $repeaters repeaters"
  return $repeaters
}
