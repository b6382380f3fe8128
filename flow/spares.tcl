# ============================================================================
# spares.tcl  Spare cells on a regular grid over the rows
# ============================================================================
# Sourced by place.tcl after global placement and scan stitching, so that no
# spare flop joins a chain. Detailed placement legalizes them with the rest.

set spare_pitch 26.0
set spare_clear 3.0
set spare_kinds {
  INVx2_ASAP7_75t_R   2
  BUFx2_ASAP7_75t_R   1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R  1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Row spans and keep-outs
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
}
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [$inst getBBox] 2.0
  }
}
foreach blockage [$block getBlockages] {
  lappend keep_outs [$blockage getBBox] 0.0
}

proc spare_site_free {x y} {
  global row_spans row_height keep_outs spare_clear dbu
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set margin [expr {round($spare_clear * $dbu)}]
  set in_row 0
  set spans [expr {[dict exists $row_spans [expr {$py / $row_height}]] ? [dict get $row_spans [expr {$py / $row_height}]] : {}}]
  foreach span $spans {
    lassign $span span_x0 span_x1
    if {$span_x0 + $margin <= $px && $px <= $span_x1 - $margin} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach {box halo} $keep_outs {
    set reach [expr {round(($halo + $spare_clear) * $dbu)}]
    if {$px > [$box xMin] - $reach && $px < [$box xMax] + $reach && $py > [$box yMin] - $reach && $py < [$box yMax] + $reach} {
      return 0
    }
  }
  return 1
}

# Groups on the grid
# A grid point that falls on a macro, a channel mouth or outside the rows
# moves to the nearest free point within half a pitch, so that the narrow
# bank channels get groups too. A point with none is left out.
set search {}
set reach [expr {int($spare_pitch / 2)}]
for {set dx -$reach} {$dx <= $reach} {incr dx} {
  for {set dy -$reach} {$dy <= $reach} {incr dy} {
    lappend search [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
  }
}
set search [lsort -integer -index 0 $search]

set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set tie_master [[ord::get_db] findMaster $tie_low_cell]
set groups 0
set spare_count 0
for {set y [expr {$y0 + $spare_pitch / 2}]} {$y < $y1} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$x0 + $spare_pitch / 2}]} {$x < $x1} {set x [expr {$x + $spare_pitch}]} {
    set found {}
    foreach offset $search {
      lassign $offset distance dx dy
      if {[spare_site_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set found [list [expr {$x + $dx}] [expr {$y + $dy}]]
        break
      }
    }
    if {![llength $found]} {
      continue
    }
    lassign $found x_group y_group
    set prefix "spare_$groups"
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    $tie setLocation [expr {round($x_group * $dbu)}] [expr {round($y_group * $dbu)}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    # Each group is laid out in lines about 3 um long, two rows apart.
    set offset [[$tie getMaster] getWidth]
    set line 0
    foreach {cell count} $spare_kinds {
      set master [[ord::get_db] findMaster $cell]
      for {set index 0} {$index < $count} {incr index} {
        regsub {_ASAP7_75t_R$} $cell {} kind
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getName] eq "CLK"} {
            [$inst findITerm CLK] connect [[$block findBTerm clk] getNet]
          } else {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        if {$offset > 3 * $dbu} {
          set offset 0
          incr line
        }
        $inst setLocation [expr {round($x_group * $dbu) + $offset}] [expr {round($y_group * $dbu) + 2 * $line * $row_height}]
        $inst setPlacementStatus PLACED
        # A spare flop stays free of dont_touch, which stops the tree builder.
        if {![string match SDF* $cell]} {
          $inst setDoNotTouch 1
        }
        set offset [expr {$offset + [$master getWidth]}]
        incr spare_count
      }
    }
    $tie_net setDoNotTouch 1
    incr groups
  }
}
puts "spares: $spare_count spare cells in $groups groups of [expr {$spare_count / max(1, $groups)}], one tie cell each, on a $spare_pitch um grid"
