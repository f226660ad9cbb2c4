# Via stacks of the power grid within the kit's maximum metal widths
#
# A stacked via from a strap to a strap two or three layers up leaves a pad on each layer between them, as large as
# the crossing of the two straps. Where that pad lies across a layer's routing direction it can exceed the layer's
# maximum width: on top-12 the stacks from the 0.12 um M5 straps to the 1.6 um M8 straps left M6 pads 1.536 um tall
# (rule M6.W.2, 977 markers), and the stacks from u_order's M6 pins to the 2.0 um M9 straps left M7 pads 1.998 um
# wide (M7.W.2, 154 markers). pdngen knows no maximum width. The grid script limits the cut rows and columns of those
# connections (flow/tcu_top.pdn.tcl), and grid_vias finds and, on a routed database, mends any via whose pad is over.
#
# grid_vias check: lists each via over its limit and returns how many there are.
# grid_vias fix: gives each such via a copy with as many cut rows or columns as fit under the limit, placed at the
# same origin. The copy's metal lies inside the old one's, so no signal wire comes nearer the grid than it was.

namespace eval grid_vias {
  # The deck's maximum widths across each layer's routing direction, in nm (rules M4.W.2, M5.W.2, M6.W.2, M7.W.2)
  variable limits {M4 480 M5 480 M6 640 M7 640}
}

# Each metal box of a via over its layer's limit, as {layer extent limit} in database units
proc grid_vias::overs {via} {
  variable limits
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {![dict exists $limits $name]} continue
    set limit [expr {round([dict get $limits $name] * $dbu / 1000.0)}]
    set extent [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box getDY] : [$box getDX]}]
    if {$extent > $limit} {
      lappend found [list $name $extent $limit [$layer getDirection]]
    }
  }
  return $found
}

proc grid_vias::grid_vias {mode} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bad [dict create]
  set placed [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"} {
          dict set placed [[$sbox getBlockVia] getName] [$sbox getBlockVia]
        }
      }
    }
  }
  dict for {name via} $placed {
    set overs [overs $via]
    if {[llength $overs]} {
      dict set bad $name $overs
    }
  }
  set count 0
  set replaced [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
        set via [$sbox getBlockVia]
        if {![dict exists $bad [$via getName]]} continue
        incr count
        if {$mode ne "fix"} continue
        if {![dict exists $replaced [$via getName]]} {
          dict set replaced [$via getName] [narrow $via]
        }
        lassign [$sbox getViaXY] x y
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire [dict get $replaced [$via getName]] $x $y $type
      }
    }
  }
  dict for {name overs} $bad {
    foreach over $overs {
      lassign $over layer extent limit
      puts [format "grid_vias: %s leaves %.3f um of %s across its direction, at most %.3f" $name \
        [expr {double($extent) / $dbu}] $layer [expr {double($limit) / $dbu}]]
    }
  }
  puts "grid_vias: $count placed vias over a maximum width, [dict size $bad] via kinds[expr {$mode eq "fix" ? ", replaced" : ""}]"
  return $count
}

# A copy of a generated via with as many cut rows or columns taken out as bring every pad under its limit
# Each row or column taken out shortens a pad by the cut pitch in that direction.
proc grid_vias::narrow {original} {
  set block [ord::get_db_block]
  if {![$original hasParams]} {
    error "grid_vias: via [$original getName] has no cut array to narrow"
  }
  set params [$original getViaParams]
  set rows [$params getNumCutRows]
  set cols [$params getNumCutCols]
  foreach over [overs $original] {
    lassign $over layer extent limit direction
    if {$direction eq "HORIZONTAL"} {
      set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
      set rows [expr {min($rows, [$params getNumCutRows] - int(ceil(double($extent - $limit) / $pitch)))}]
    } else {
      set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
      set cols [expr {min($cols, [$params getNumCutCols] - int(ceil(double($extent - $limit) / $pitch)))}]
    }
  }
  if {$rows < 1 || $cols < 1} {
    error "grid_vias: no cut array of [$original getName] fits the maximum widths"
  }
  set name [$original getName]_r${rows}_c$cols
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  set via [odb::dbVia_create $block $name]
  if {[$original getViaGenerateRule] ne "NULL"} {
    $via setViaGenerateRule [$original getViaGenerateRule]
  }
  $via setViaParams $params
  if {[llength [overs $via]]} {
    error "grid_vias: $name is still over a maximum width: [overs $via]"
  }
  return $via
}
