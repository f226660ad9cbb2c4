# Port registers back to the mean of the clock tree
#
# port_registers::move TAG WINDOW REACH LEAF_SIZE PREFIX moves each register on a port path whose clock arrives more
# than WINDOW ps from the mean of the port registers, at any loaded corner, to a copy of the leaf buffer of the same
# clock and gate within REACH um, whose registers the present parasitics clock nearest the mean (within half the
# window). The registers bound for one leaf get a copy of its buffer among them, LEAF_SIZE to a copy, named
# PREFIXclkbuf_port_N on PREFIXclknet_port_N. It returns the names of the clock nets whose pins it changed: the
# leaves that the registers left, the nets that feed the copies and the copies' own nets. The caller brackets it with an incremental global route.
#
# The global route stage calls it on the global routes' estimate (flow/grt.tcl), and the repair round on the routed
# database's parasitics (flow/repair.tcl, ECO_PORT_WINDOW): run top-12's global route stage judged the clock wires
# 50 ps slower than they routed, and its moves left the NoC read data registers up to 60 ps after the routed mean.

namespace eval port_registers {}

proc port_registers::offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set values {}
    dict for {corner time} $corners {
      lappend values [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
    dict set offsets [string map {\\ ""} [get_full_name [$pin instance]]] $values
  }
  return $offsets
}

proc port_registers::is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Find the registers that a port reaches, or that reach a port, through logic of this level
proc port_registers::find {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in $::env(TIMING_CASE_PORTS)} continue
    set nets [list $net]
    set visited {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$bterm getIoType] eq "INPUT"} {
          if {![$iterm isInputSignal]} continue
          if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] in {D SI}} { dict set found [$inst getName] $inst }
            continue
          }
          if {[string match ICG* [[$inst getMaster] getName]]} continue
          foreach next [$inst getITerms] {
            if {[$next isOutputSignal]} { lappend nets [$next getNet] }
          }
        } else {
          if {![$iterm isOutputSignal]} continue
          if {[is_register $inst]} {
            dict set found [$inst getName] $inst
            continue
          }
          foreach next [$inst getITerms] {
            if {[$next isInputSignal]} { lappend nets [$next getNet] }
          }
        }
      }
    }
  }
  return $found
}

# Name the gate and the inversions between a leaf and the clock port, so that a register stays on its own clock
proc port_registers::leaf_source {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return "[$driver getName] $inversions" }
    if {[string match INV* $master]} { incr inversions }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return "[[lindex [$net getBTerms] 0] getName] $inversions"
}

proc port_registers::move {tag window reach_um leaf_size prefix} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set clock [lindex [all_clocks] 0]
  set offsets [offsets $clock]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $offsets $name] || [$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $name
  }

  set moved 0
  set moves [dict create]
  set changed [dict create]
  dict for {name inst} [find] {
    set key [string map {\\ ""} $name]
    if {![dict exists $offsets $key] || [$inst findITerm CLK] eq "NULL"} continue
    set own [tcl::mathfunc::max {*}[lmap value [dict get $offsets $key] {expr {abs($value)}}]]
    if {$own <= $window} continue
    set own_net [[$inst findITerm CLK] getNet]
    set source [leaf_source $own_net]
    lassign [$inst getLocation] x y
    set best ""
    dict for {leaf members} $leaves {
      if {$leaf eq [$own_net getName]} continue
      set net [$block findNet $leaf]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} continue
      lassign [$driver getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance > $reach || [leaf_source $net] ne $source} continue
      set score 0.0
      foreach corner [lsearch -all [dict get $offsets [lindex $members 0]] *] {
        set total 0.0
        foreach member $members {
          set total [expr {$total + [lindex [dict get $offsets $member] $corner]}]
        }
        set score [expr {max($score, abs($total / [llength $members]))}]
      }
      if {$score > $window / 2.0} continue
      if {$best eq "" || $score < [lindex $best 0] || ($score == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $score $distance $net]
      }
    }
    if {$best eq ""} {
      puts [format "$tag: port register %s at %s ps from the mean, no leaf within reach" $name [join [lmap value [dict get $offsets $key] {format %+.1f $value}] /]]
      continue
    }
    lassign $best score distance net
    dict lappend moves [$net getName] $inst
    dict set changed [$own_net getName] 1
    incr moved
    puts [format "$tag: port register %s at %s ps from the mean goes to a copy of the driver of %s, %.1f um away, whose registers average within %.1f ps" \
      $name [join [lmap value [dict get $offsets $key] {format %+.1f $value}] /] [$net getName] \
      [expr {$distance / double($dbu)}] $score]
  }

  # Give the registers bound for each leaf a copy of its buffer among them, up to LEAF_SIZE to a copy
  # Joined to the leaf itself, the 45 tag-fetch read registers of run top-10 all went to one leaf 45 um away, which then
  # drove 65 registers. A copy fed from the leaf buffer's own input keeps the leaf's arrival on a short net.
  set copies 0
  dict for {leaf members} $moves {
    set net [$block findNet $leaf]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]] || [$driver findITerm A] eq "NULL"} {
      foreach inst $members {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $net
      }
      puts "$tag: [llength $members] port registers joined $leaf, whose driver is a gate"
      dict set changed $leaf 1
      continue
    }
    set source [[$driver findITerm A] getNet]
    dict set changed [$source getName] 1
    set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
    for {set first 0} {$first < [llength $members]} {incr first $leaf_size} {
      set group [lrange $members $first [expr {$first + $leaf_size - 1}]]
      set copy [odb::dbInst_create $block $master ${prefix}clkbuf_port_$copies]
      set copy_net [odb::dbNet_create $block ${prefix}clknet_port_$copies]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $source
      [$copy findITerm Y] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $copy_net
      }
      set count [llength $group]
      $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $copy setPlacementStatus PLACED
      dict set changed [$copy_net getName] 1
      puts [format "$tag: %d port registers on %s, a copy of %s (%s) at %.1f %.1f um" $count [$copy getName] \
        [$driver getName] [$master getName] [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
      incr copies
    }
  }
  puts "$tag: $moved port registers moved to $copies copies of leaves within [expr {$window / 2.0}] ps of the mean"
  return [dict keys $changed]
}

# Resize the buffers one level above the leaves of the port registers outside the window
#
# port_registers::drive TAG WINDOW tries each buffer of the driver's threshold voltage in place of the buffer that
# feeds the leaf of a port register outside WINDOW ps, and keeps the one that brings the largest offset from the mean
# of the port registers below it, at any loaded corner, lowest. Registers still outside are left to the moves. It returns the names of the clock nets on the resized buffers'
# pins. The move above hangs copies of a leaf buffer on the net that feeds the leaf, whose driver was sized for the
# leaves alone: on run top-12 a BUFx2 balance buffer drove five such copies and two leaves (17 fF) with 113 ps of slew
# and 62 ps of delay at SS, and the 125 port registers below it came up to 57 ps after the mean.
proc port_registers::worst {offsets keys} {
  set worst 0.0
  set where ""
  foreach key $keys {
    if {![dict exists $offsets $key]} continue
    foreach value [dict get $offsets $key] {
      if {abs($value) > $worst} {
        set worst [expr {abs($value)}]
        set where $key
      }
    }
  }
  return [list $worst $where]
}

# port_registers::outside WINDOW counts the port registers whose clock arrives more than WINDOW ps from the mean of
# the port registers at any loaded corner, so that a repair round with nothing else to do can pass its database on.
proc port_registers::outside {window} {
  set offsets [offsets [lindex [all_clocks] 0]]
  set count 0
  dict for {name inst} [find] {
    set key [string map {\\ ""} $name]
    if {[lindex [worst $offsets [list $key]] 0] > $window} { incr count }
  }
  return $count
}

proc port_registers::drive {tag window} {
  global block
  set clock [lindex [all_clocks] 0]
  set offsets [offsets $clock]
  set ports [find]
  set groups [dict create]
  set outside [dict create]
  dict for {name inst} $ports {
    set key [string map {\\ ""} $name]
    if {![dict exists $offsets $key] || [$inst findITerm CLK] eq "NULL"} continue
    set late [expr {[tcl::mathfunc::max {*}[lmap value [dict get $offsets $key] {expr {abs($value)}}]] > $window}]
    set leaf ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} continue
    set feed [[$leaf findITerm A] getNet]
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend groups [[$iterm getInst] getName] $key
        if {$late} { dict set outside [[$iterm getInst] getName] 1 }
      }
    }
  }
  set changed {}
  dict for {name keys} $groups {
    if {![dict exists $outside $name]} continue
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    if {![regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $original -> vt]} continue
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp "^BUFx\\d+f?_ASAP7_75t_$vt\$" [$master getName]]} { lappend candidates [$master getName] }
      }
    }
    set port_keys [lmap port [dict keys $ports] {string map {\\ ""} $port}]
    set trials {}
    foreach master [lsort -unique [concat $original $candidates]] {
      replace_cell $name $master
      set offsets [offsets $clock]
      lappend trials [list {*}[worst $offsets $keys] {*}[worst $offsets $port_keys] $master]
    }
    set before [lsearch -inline -index 4 $trials $original]
    set best [lindex [lsort -real -index 0 $trials] 0]
    lassign $best own own_where value where master
    replace_cell $name $master
    puts [format "$tag: %s (%s) feeds the leaves of %d port registers, some outside %s ps; as %s they lie within %.1f ps of the mean (%s), against %.1f ps, and every port register within %.1f ps (%s), against %.1f ps" \
      $name $original [llength $keys] $window $master $own $own_where [lindex $before 0] $value $where [lindex $before 2]]
    if {$master ne $original} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
          lappend changed [[$iterm getNet] getName]
        }
      }
    }
  }
  return [lsort -unique $changed]
}

# Take balance pads out above port registers that arrive late
#
# port_registers::unpad TAG WINDOW PATTERN ?APPLY? looks, above each port register whose clock arrives after the mean of the
# port registers at every loaded corner and more than WINDOW ps after it at one, for the nearest chain of buffers named PATTERN (the tree
# stage's balance pads) on its clock path. It removes from the bottom of that chain the number of pads that brings the
# port registers below it, at every loaded corner, nearest the mean, counting each pad's delay from the present
# parasitics, and keeps none where none helps. It returns the names of the clock nets whose pins it changed, or with
# APPLY 0 changes nothing and returns the names of the pads that it would remove. A move to
# another leaf cannot take such a register where its gate has no other leaf: on run top-15, the 36 tf_address_n
# registers below the tag-fetch buffer's output gate came 51.8 ps late at SS once routed, with five BUFx2 pads above
# their gate (runs/top-15.rst). The repair round calls it on the routed parasitics (ECO_PORT_PADS).
proc port_registers::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc port_registers::pad_delays {pad clock} {
  set name [$pad getName]
  set in [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name/A] vertices] 0] rise 1] [get_name $clock]]
  set out [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name/Y] vertices] 0] rise 1] [get_name $clock]]
  set delays {}
  dict for {corner time} $out {
    lappend delays [sta::time_sta_ui [expr {$time - [dict get $in $corner]}]]
  }
  return $delays
}

proc port_registers::unpad {tag window pattern {apply 1}} {
  global block
  set clock [lindex [all_clocks] 0]
  set offsets [offsets $clock]
  set chains [dict create]
  set below [dict create]
  set late [dict create]
  dict for {name inst} [find] {
    set key [string map {\\ ""} $name]
    if {![dict exists $offsets $key] || [$inst findITerm CLK] eq "NULL"} continue
    # Walk up the clock path through buffers and gates to the port, gathering each chain of pads on the way
    set net [[$inst findITerm CLK] getNet]
    set chain {}
    set found {}
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match $pattern [$driver getName]] && [string match BUF* $master]} {
        lappend chain $driver
      } else {
        if {[llength $chain]} { lappend found $chain }
        set chain {}
        if {![regexp {^(BUF|INV|HB|ICG)} $master]} break
      }
      set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {[llength $chain]} { lappend found $chain }
    foreach chain $found {
      set bottom [[lindex $chain 0] getName]
      dict set chains $bottom $chain
      dict lappend below $bottom $key
    }
    # A register late at every corner and outside the window at one acts on the chain nearest it
    set values [dict get $offsets $key]
    if {[llength $found] && [tcl::mathfunc::min {*}$values] > 0 && [tcl::mathfunc::max {*}$values] > $window} {
      dict set late [[lindex $found 0 0] getName] 1
    }
  }
  set changed {}
  set removed 0
  dict for {bottom keys} $below {
    if {![dict exists $late $bottom]} continue
    set chain [dict get $chains $bottom]
    # Try each count of pads from the bottom of the chain on every port register below it
    set shift [lrepeat [llength [dict get $offsets [lindex $keys 0]]] 0.0]
    set trials [list [list [lindex [worst $offsets $keys] 0] 0]]
    set count 0
    foreach pad $chain {
      incr count
      set shift [lmap total $shift delay [pad_delays $pad $clock] {expr {$total + $delay}}]
      set worst 0.0
      foreach key $keys {
        foreach value [dict get $offsets $key] delay $shift {
          set worst [expr {max($worst, abs($value - $delay))}]
        }
      }
      lappend trials [list $worst $count]
    }
    lassign [lindex [lsort -real -index 0 $trials] 0] best take
    if {!$apply} {
      lappend changed {*}[lmap pad [lrange $chain 0 [expr {$take - 1}]] {$pad getName}]
      continue
    }
    puts [format "$tag: %d port registers below %s, %d pads in its chain, up to %.1f ps from the mean; without %d of the pads %.1f ps" \
      [llength $keys] $bottom [llength $chain] [lindex $trials 0 0] $take $best]
    foreach pad [lrange $chain 0 [expr {$take - 1}]] {
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      lappend changed [$input getName]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      incr removed
    }
  }
  if {!$apply} {
    return $changed
  }
  puts "$tag: $removed balance pads removed above late port registers"
  # A net that fed a removed pad above another removed pad is gone
  set kept {}
  foreach name [lsort -unique $changed] {
    if {[$block findNet $name] ne "NULL"} { lappend kept $name }
  }
  return $kept
}

# Pad the clock of port registers that arrive early
#
# port_registers::pad TAG WINDOW BUFFER LIMIT STEPS takes the port registers whose clock arrives before the mean of the
# port registers at every loaded corner and more than WINDOW ps before it at one, leaf by leaf, behind a chain of up
# to LIMIT BUFFER pads fed from the leaf's own input. STEPS gives one pad's delay at each corner of CORNERS (ps), and
# the chain takes the number of pads that brings the leaf's early registers nearest the mean (APPLY 0 only prints
# it). Where the early
# registers are all the leaf's loads, the chain goes ahead of the leaf buffer; otherwise they move to a copy of the
# leaf buffer among them, behind the chain. It returns the names of the clock nets whose pins it changed. On run
# release-2 the top's 128 NoC read data registers came 39 to 44 ps early on the global routes with no leaf within
# reach, and 60 ps early once routed, where their input budget counts from the mean (runs/release-2.rst).
proc port_registers::pad {tag window buffer limit steps {apply 1}} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set clock [lindex [all_clocks] 0]
  set offsets [offsets $clock]
  set early [dict create]
  dict for {name inst} [find] {
    set key [string map {\\ ""} $name]
    if {![dict exists $offsets $key] || [$inst findITerm CLK] eq "NULL"} continue
    set values [dict get $offsets $key]
    if {[tcl::mathfunc::max {*}$values] < 0 && [tcl::mathfunc::min {*}$values] < -$window} {
      dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set changed {}
  set chains 0
  set pads 0
  dict for {leaf members} $early {
    set net [$block findNet $leaf]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
      puts "$tag: [llength $members] early port registers on $leaf, whose driver is no buffer, left"
      continue
    }
    set keys [lmap inst $members {string map {\\ ""} [$inst getName]}]
    # Try each length of chain on the leaf's early registers
    set trials {}
    for {set count 0} {$count <= $limit} {incr count} {
      set worst 0.0
      foreach key $keys {
        foreach value [dict get $offsets $key] step $steps {
          set worst [expr {max($worst, abs($value + $count * $step))}]
        }
      }
      lappend trials [list $worst $count]
    }
    lassign [lindex [lsort -real -index 0 $trials] 0] best take
    if {$take == 0} continue
    if {!$apply} {
      puts [format "$tag: %d early port registers on %s, up to %.1f ps from the mean; %d pads would bring them within %.1f ps" \
        [llength $members] $leaf [lindex $trials 0 0] $take $best]
      incr chains
      incr pads $take
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set source [[$driver findITerm A] getNet]
    lappend changed [$source getName]
    # Pick the buffer that the chain feeds: the leaf itself, or a copy of it among the early registers
    if {[llength $loads] == [llength $members]} {
      set target $driver
    } else {
      set target [odb::dbInst_create $block [$driver getMaster] clkbuf_pad_$chains]
      set target_net [odb::dbNet_create $block clknet_pad_$chains]
      $target_net setSigType CLOCK
      [$target findITerm Y] connect $target_net
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $target_net
      }
      $target setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $target setPlacementStatus PLACED
      lappend changed $leaf [$target_net getName]
    }
    # Chain the pads from the leaf's input to the buffer, at the leaf buffer's place
    [$target findITerm A] disconnect
    set feed $source
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $take} {incr index} {
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] clkpad_port_${chains}_$index]
      set pad_net [odb::dbNet_create $block clknet_pad_${chains}_$index]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $pad_net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      lappend changed [$pad_net getName]
      set feed $pad_net
      incr pads
    }
    [$target findITerm A] connect $feed
    puts [format "$tag: %d early port registers on %s (%d loads), up to %.1f ps from the mean; %d pads %s %s, %.1f ps estimated" \
      [llength $members] $leaf [llength $loads] [lindex $trials 0 0] $take \
      [expr {$target eq $driver ? "ahead of" : "ahead of a copy of"}] [$driver getName] $best]
    incr chains
  }
  puts "$tag: $pads pads in $chains chains above early port registers"
  return [lsort -unique $changed]
}
