# Via stacks of the power grid within the kit's maximum metal widths
#
# A stacked via from a strap to a strap two or three layers up leaves a pad on each layer between them, as large as
# the crossing of the two straps. Where that pad lies across a layer's routing direction it can exceed the layer's
# maximum width: on top-12 the stacks from the 0.12 um M5 straps to the 1.6 um M8 straps left M6 pads 1.536 um tall
# (rule M6.W.2, 977 markers), and the stacks from u_order's M6 pins to the 2.0 um M9 straps left M7 pads 1.998 um
# wide (M7.W.2, 154 markers). pdngen knows no maximum width. The grid script limits the cut rows and columns of those
# connections (flow/tcu_top.pdn.tcl), and grid_vias finds and, on a routed database, mends any stack that is over.
#
# grid_vias check: lists each via and rectangle over its limit and returns how many there are.
# grid_vias fix: gives each such via a copy with as many cut rows or columns as fit under the limit, placed at the
# same origin, gives the other vias of its stack the same cut array, and clips each rectangle over the limit (pdngen
# fills a stack's middle layers with one) to the stack's pads. The new metal lies inside the old, so no signal wire
# comes nearer the grid than it was.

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

# Each rectangle of the grid whose extent across its layer's direction is over the limit, as {layer extent limit}
proc grid_vias::wide {sbox} {
  variable limits
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [$sbox getTechLayer]
  if {$layer eq "NULL" || ![dict exists $limits [$layer getName]]} {
    return {}
  }
  set limit [expr {round([dict get $limits [$layer getName]] * $dbu / 1000.0)}]
  set extent [expr {[$layer getDirection] eq "HORIZONTAL" ? [$sbox yMax] - [$sbox yMin] : [$sbox xMax] - [$sbox xMin]}]
  if {$extent > $limit} {
    return [list [$layer getName] $extent $limit [$layer getDirection]]
  }
  return {}
}

proc grid_vias::grid_vias {mode} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the vias and rectangles over a limit
  set bad [dict create]
  set placed [dict create]
  set rectangles {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"} {
          dict set placed [[$sbox getBlockVia] getName] [$sbox getBlockVia]
        } elseif {![$sbox isVia] && [llength [wide $sbox]]} {
          lappend rectangles $sbox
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
  set stacks [dict create]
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
        set copy [dict get $replaced [$via getName]]
        lassign [$sbox getViaXY] x y
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $copy $x $y $type
        dict set stacks "$swire $x $y" [list [[$copy getViaParams] getNumCutRows] [[$copy getViaParams] getNumCutCols]]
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
  puts "grid_vias: [llength $rectangles] rectangles over a maximum width[expr {$mode eq "fix" ? ", clipped" : ""}]"
  if {$mode ne "fix"} {
    return [expr {$count + [llength $rectangles]}]
  }

  # Give the vias above a narrowed one in its stack the same cut rows or columns
  # A via whose cuts sit on a narrowed pad kept them where the pad no longer encloses them (V7.M7.EN.1). A narrowed
  # copy from an earlier round is known by its name.
  variable limits
  set partners 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
        if {![regexp {_r(\d+)_c(\d+)$} [[$sbox getBlockVia] getName] -> rows cols]} continue
        lassign [$sbox getViaXY] x y
        if {[dict exists $stacks "$swire $x $y"]} {
          lassign [dict get $stacks "$swire $x $y"] known_rows known_cols
          set rows [expr {min($rows, $known_rows)}]
          set cols [expr {min($cols, $known_cols)}]
        }
        dict set stacks "$swire $x $y" [list $rows $cols]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
        lassign [$sbox getViaXY] x y
        if {![dict exists $stacks "$swire $x $y"]} continue
        lassign [dict get $stacks "$swire $x $y"] rows cols
        set via [$sbox getBlockVia]
        if {![$via hasParams] || ![dict exists $limits [[[$via getViaParams] getBottomLayer] getName]]} continue
        set params [$via getViaParams]
        if {[$params getNumCutRows] <= $rows && [$params getNumCutCols] <= $cols} continue
        set copy [cut_array $via [expr {min($rows, [$params getNumCutRows])}] [expr {min($cols, [$params getNumCutCols])}]]
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $copy $x $y $type
        incr partners
      }
    }
  }
  puts "grid_vias: $partners vias of the same stacks given the same cut array"

  # Clip each rectangle to the largest pad of the vias that stand in it
  foreach sbox $rectangles {
    lassign [wide $sbox] layer extent limit direction
    set swire [$sbox getSWire]
    set reach 0
    foreach other [$swire getWires] {
      if {![$other isVia] || [$other getBlockVia] eq "NULL"} continue
      lassign [$other getViaXY] x y
      if {$x < [$sbox xMin] || $x > [$sbox xMax] || $y < [$sbox yMin] || $y > [$sbox yMax]} continue
      foreach box [[$other getBlockVia] getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
        set half [expr {$direction eq "HORIZONTAL" ? max(abs([$box yMin]), abs([$box yMax])) : max(abs([$box xMin]), abs([$box xMax]))}]
        set reach [expr {max($reach, $half)}]
      }
    }
    if {$reach == 0 || 2 * $reach > $limit} {
      set reach [expr {$limit / 2}]
    }
    set center_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set center_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    if {$direction eq "HORIZONTAL"} {
      lset box 1 [expr {$center_y - $reach}]
      lset box 3 [expr {$center_y + $reach}]
    } else {
      lset box 0 [expr {$center_x - $reach}]
      lset box 2 [expr {$center_x + $reach}]
    }
    set type [$sbox getWireShapeType]
    set tech_layer [$sbox getTechLayer]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $tech_layer {*}$box $type
  }
  return $count
}

# A copy of a generated via with the given cut rows and columns
proc grid_vias::cut_array {original rows cols} {
  set block [ord::get_db_block]
  regsub {_r\d+_c\d+$} [$original getName] "" base
  set name ${base}_r${rows}_c$cols
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [$original getViaParams]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  set via [odb::dbVia_create $block $name]
  if {[$original getViaGenerateRule] ne "NULL"} {
    $via setViaGenerateRule [$original getViaGenerateRule]
  }
  $via setViaParams $params
  return $via
}

# A copy of a generated via with as many cut rows or columns taken out as bring every pad under its limit
# Each row or column taken out shortens a pad by the cut pitch in that direction.
proc grid_vias::narrow {original} {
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
  set via [cut_array $original $rows $cols]
  if {[llength [overs $via]]} {
    error "grid_vias: [$via getName] is still over a maximum width: [overs $via]"
  }
  return $via
}
