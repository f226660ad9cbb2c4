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
# grid_vias fix: replaces each stack that holds such a via by as many arrays of the narrowed cut array as fit in the
# old pad, every via of the stack on a limited layer alike, and cuts each rectangle over the limit (pdngen fills a
# stack's middle layers with one) into pieces over the arrays' pads. The new metal lies inside the old, so no signal
# wire comes nearer the grid than it was.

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

# The via that a narrowed copy was made from, or the via itself
proc grid_vias::original {via} {
  if {[regsub {_r\d+_c\d+$} [$via getName] "" base]} {
    set found [[ord::get_db_block] findVia $base]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return $via
}

# Extent of a via's boxes on a layer, across the given axis
proc grid_vias::extent {via layer axis} {
  set low ""
  set high ""
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
    set lo [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}]
    set hi [expr {$axis eq "y" ? [$box yMax] : [$box xMax]}]
    if {$low eq "" || $lo < $low} { set low $lo }
    if {$high eq "" || $hi > $high} { set high $hi }
  }
  return [expr {$low eq "" ? 0 : $high - $low}]
}

proc grid_vias::grid_vias {mode} {
  variable limits
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the vias and rectangles over a limit, and the stacks that hold them
  # A stack is seeded by a via over a limit, or by a copy that an earlier mend narrowed from one.
  set count 0
  set kinds [dict create]
  set rectangles {}
  set seeds [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[llength [wide $sbox]]} { lappend rectangles $sbox }
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        if {[llength [overs $via]]} {
          incr count
          dict set kinds [$via getName] [overs $via]
        }
        set original [original $via]
        if {[llength [overs $original]]} {
          lassign [$sbox getViaXY] x y
          dict lappend seeds "$swire $x $y" $original
        }
      }
    }
  }
  dict for {name overs} $kinds {
    foreach over $overs {
      lassign $over layer extent limit
      puts [format "grid_vias: %s leaves %.3f um of %s across its direction, at most %.3f" $name \
        [expr {double($extent) / $dbu}] $layer [expr {double($limit) / $dbu}]]
    }
  }
  puts "grid_vias: $count placed vias over a maximum width, [dict size $kinds] via kinds"
  puts "grid_vias: [llength $rectangles] rectangles over a maximum width"
  if {$mode ne "fix"} {
    return [expr {$count + [llength $rectangles]}]
  }

  # Leave a grid with nothing over a limit as it is
  # The stacks below are found by the via that each copy was made from, so a grid that was mended already would be
  # mended again: the late change's final stage on top-12r's mended grid laid 28,838 arrays out as 57,676, whose new
  # pads lay across the signal wires routed since (1,400 spacing and short markers on M6, M7 and V6 in sign-off).
  if {$count == 0 && [llength $rectangles] == 0} {
    puts "grid_vias: nothing over a maximum width, grid left as it is"
    return 0
  }

  # Lay out each stack as one or more narrowed arrays within the old pad
  # One centred array of six rows cut the slices' supply stacks from 14 cuts to 6, and the top's drop at the slices'
  # pins rose over its limit. As many narrowed arrays as fit, 0.1 um apart, keep most of the cuts.
  set gap [expr {round(0.1 * $dbu)}]
  set stacks [dict create]
  dict for {key originals} $seeds {
    set rows ""
    set cols ""
    set offsets ""
    set bottom ""
    foreach original [lsort -unique $originals] {
      set level [[[$original getViaParams] getBottomLayer] getRoutingLevel]
      set bottom [expr {$bottom eq "" ? $level : min($bottom, $level)}]
      set narrowed [narrow $original]
      set params [$narrowed getViaParams]
      set rows [expr {$rows eq "" ? [$params getNumCutRows] : min($rows, [$params getNumCutRows])}]
      set cols [expr {$cols eq "" ? [$params getNumCutCols] : min($cols, [$params getNumCutCols])}]
      if {$offsets ne ""} continue
      lassign [lindex [overs $original] 0] layer old limit direction
      set axis [expr {$direction eq "HORIZONTAL" ? "y" : "x"}]
      set new [extent $narrowed $layer $axis]
      set copies [expr {max(1, ($old + $gap) / ($new + $gap))}]
      set offsets 0
      if {$copies > 1} {
        set offsets {}
        for {set index 0} {$index < $copies} {incr index} {
          lappend offsets [expr {round(-($old - $new) / 2.0 + $index * double($old - $new) / ($copies - 1))}]
        }
      }
    }
    dict set stacks $key [list $rows $cols $axis $offsets $bottom]
  }

  # Replace every via of those stacks from the lowest narrowed layer up to the last layer with a limit, so that each
# cut keeps its enclosure
  set replaced 0
  set added 0
  set pads [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
        lassign [$sbox getViaXY] x y
        if {![dict exists $stacks "$swire $x $y"]} continue
        set original [original [$sbox getBlockVia]]
        if {![$original hasParams] || ![dict exists $limits [[[$original getViaParams] getBottomLayer] getName]]} continue
        lassign [dict get $stacks "$swire $x $y"] rows cols axis offsets bottom
        if {[[[$original getViaParams] getBottomLayer] getRoutingLevel] < $bottom} continue
        set params [$original getViaParams]
        set copy [cut_array $original [expr {min($rows, [$params getNumCutRows])}] [expr {min($cols, [$params getNumCutCols])}]]
        foreach box [$copy getBoxes] {
          if {[$box getTechLayer] eq "NULL"} continue
          set pad_layer [[$box getTechLayer] getName]
          set half [expr {[extent $copy $pad_layer $axis] / 2}]
          if {![dict exists $pads "$swire $x $y" $pad_layer] || [dict get $pads "$swire $x $y" $pad_layer] < $half} {
            dict set pads "$swire $x $y" $pad_layer $half
          }
        }
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        foreach offset $offsets {
          if {$axis eq "y"} {
            odb::dbSBox_create $swire $copy $x [expr {$y + $offset}] $type
          } else {
            odb::dbSBox_create $swire $copy [expr {$x + $offset}] $y $type
          }
          incr added
        }
        incr replaced
      }
    }
  }
  puts "grid_vias: $replaced vias of [dict size $stacks] stacks replaced by $added narrowed arrays"

  # Cut each rectangle over a limit into pieces that cover the arrays' pads
  set locations [dict create]
  dict for {key value} $stacks {
    lassign $key swire x y
    dict lappend locations $swire [list $x $y]
  }
  set pieces 0
  foreach sbox $rectangles {
    lassign [wide $sbox] layer extent limit direction
    set swire [$sbox getSWire]
    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    set type [$sbox getWireShapeType]
    set tech_layer [$sbox getTechLayer]
    set center_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set center_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    set axis [expr {$direction eq "HORIZONTAL" ? "y" : "x"}]
    set offsets 0
    set half [expr {$limit / 2}]
    set candidates [expr {[dict exists $locations $swire] ? [dict get $locations $swire] : {}}]
    foreach location $candidates {
      lassign $location x y
      if {$x < [lindex $box 0] || $x > [lindex $box 2] || $y < [lindex $box 1] || $y > [lindex $box 3]} continue
      set key "$swire $x $y"
      lassign [dict get $stacks $key] rows cols axis offsets bottom
      set center_x $x
      set center_y $y
      set reach 0
      if {[dict exists $pads $key $layer]} {
        set reach [dict get $pads $key $layer]
      }
      if {$reach > 0 && $reach <= $half} { set half $reach }
      break
    }
    odb::dbSBox_destroy $sbox
    foreach offset $offsets {
      set piece $box
      if {$axis eq "y"} {
        lset piece 1 [expr {$center_y + $offset - $half}]
        lset piece 3 [expr {$center_y + $offset + $half}]
      } else {
        lset piece 0 [expr {$center_x + $offset - $half}]
        lset piece 2 [expr {$center_x + $offset + $half}]
      }
      odb::dbSBox_create $swire $tech_layer {*}$piece $type
      incr pieces
    }
  }
  puts "grid_vias: [llength $rectangles] rectangles cut into $pieces pieces over the arrays' pads"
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
