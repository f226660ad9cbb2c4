# Wires held through a detailed route
# The router rips up every net in a window that it works on, clock nets too, and writes them again: the late change's
# route on top-12r rewired 17 of 1,252 clock nets with their non-default rule taken off. A held net is made special for
# the route, with a special-wire copy of each of its wire shapes, which the router takes as fixed shapes of a net that
# it does not route; release takes the copies off and makes the nets regular again with their own wires untouched. A
# held net's guides are dropped, since it needs none once routed.

namespace eval hold_wires {
  variable held {}
}

# Hold the named nets that have wires, and return how many
proc hold_wires::hold {block names} {
  variable held
  set path [odb::dbWirePath]
  set shape_item [odb::dbWirePathShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape_item]} {
        set shape [$shape_item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    # The router reads the guides of a special net too, and stops on those that no longer meet its pins (DRT-0218)
    $net clearGuides
    $net setSpecial
    lappend held $net $swire
  }
  return [expr {[llength $held] / 2}]
}

# Take the copies off and make the held nets regular again
proc hold_wires::release {} {
  variable held
  foreach {net swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
  }
  set held {}
}
