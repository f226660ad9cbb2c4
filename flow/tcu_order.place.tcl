# Ordering partition fill port registers

# Bring each fill port's flops within reach of its own edge, under its own pins
# Global placement has no reason to pull them there, since a flop anywhere between the fill FIFO and the pins gives
# the same wire length. A bank left in the middle would bring back the long fill wires that the second port removes.
# The cells are only moved, not fenced: the legalizer keeps every other cell out of a fence, and a fence under the
# pins pushed the output inverters and port buffers 15 to 24 um aside, which overflowed the global route there.
set reach [expr {round($::env(DPL_FILL_REACH) * $dbu)}]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {side pattern} {north {^fill_(slot|data|error|last)} south {^fill_south_}} {
  set flops [dict create]
  set cells {}
  set pin_xs {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    lappend pin_xs $x

    # Take the flop behind the pin, through the port buffer and the output inverter
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      lappend cells $driver
      if {[[$driver getMaster] isSequential]} {
        dict set flops $driver 1
        break
      }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[dict size $flops] == 0} {
    error "place: no $side fill port flops found"
  }

  # Move the flops, their output inverters and the port buffers under the pins by the shortest way
  set left [expr {max([$core xMin], [tcl::mathfunc::min {*}$pin_xs])}]
  set right [expr {min([$core xMax], [tcl::mathfunc::max {*}$pin_xs])}]
  if {$side eq "north"} {
    set bottom [expr {[$die yMax] - $reach}]
    set top [$core yMax]
  } else {
    set bottom [$core yMin]
    set top [expr {[$die yMin] + $reach}]
  }
  set moved 0
  foreach cell [lsort -unique $cells] {
    lassign [$cell getLocation] x y
    set new_x [expr {min(max($x, $left), $right - [[$cell getMaster] getWidth])}]
    set new_y [expr {min(max($y, $bottom), $top - [[$cell getMaster] getHeight])}]
    if {$new_x != $x || $new_y != $y} {
      $cell setLocation $new_x $new_y
      incr moved
    }
  }
  puts [format "place: %d %s fill flops and %d cells in front of them held to %.2f %.2f %.2f %.2f, %d moved" \
    [dict size $flops] $side [expr {[llength [lsort -unique $cells]] - [dict size $flops]}] [expr {$left / double($dbu)}] \
    [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] $moved]
}
