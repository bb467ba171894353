# Each tile's clock pin gets a buffer of its own at the mouth of its notch. The pin loads the top
# with the whole clock network of the tile, and the buffer that drives it draws more current than
# any other cell of the top, which the thin rails of a row carry badly. The buffer is therefore
# fixed where a VDD strap on M5 crosses one on M6, in the nearest rows of the spine to the pin.
set block [ord::get_db_block]
set cell $::env(CLOCK_DROP_CELL)
set master [[ord::get_db] findMaster $cell]

# straps of VDD, vertical on M5 and horizontal on M6
set columns {}
set lines {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer eq "M5" && [$shape dy] > [$shape dx]} {
      lappend columns [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
    } elseif {$layer eq "M6" && [$shape dx] > [$shape dy]} {
      lappend lines [list [expr {([$shape yMin] + [$shape yMax]) / 2}] [$shape xMin] [$shape xMax]]
    }
  }
}

# The wires of the notch wall pins leave the notch mouth in the gcell columns next to the wall, and a
# drop with its local straps there takes their horizontal tracks. Crossings within DROP_WALL_CLEARANCE
# of a notch wall are therefore passed over.
set walls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clos_tile"} continue
  lappend walls [expr {[[$inst getBBox] xMin] + 3 * [[$inst getBBox] dx] / 4}]
}
set clearance [expr {round($::env(DROP_WALL_CLEARANCE) * [$block getDbUnitsPerMicron])}]
proc near_wall {x walls clearance} {
  foreach wall $walls {
    if {abs($x - $wall) < $clearance} {
      return 1
    }
  }
  return 0
}

set drops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clos_tile"} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box yMax] : [$box yMin]}]

  # the crossing of straps nearest to the pin, out in the spine
  set best ""
  foreach line $lines {
    lassign $line y x0 x1
    if {[$inst getOrient] eq "R0" ? $y <= $edge : $y >= $edge} continue
    foreach column $columns {
      lassign $column x y0 y1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 || [near_wall $x $walls $clearance]} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  lassign $best distance x y

  # the row over the crossing, with the buffer centred on the strap
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$y < [$row_box yMin] || $y >= [$row_box yMax] || $x < [$row_box xMin] || $x >= [$row_box xMax]} continue
    set site [[$row getSite] getWidth]
    set left [expr {[$row_box xMin] + ($x - [$master getWidth] / 2 - [$row_box xMin]) / $site * $site}]

    # clear of the taps of the row
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$row_box yMin] || [$other_box xMax] <= $left || [$other_box xMin] >= $left + [$master getWidth]} continue
      set left [expr {[$other_box xMax]}]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $pin] -buffer_name clk_drop -net_name clk_tile]
    set buffer [$block findInst [get_full_name $buffer]]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left [$row_box yMin]
    $buffer setPlacementStatus FIRM
    incr drops
    break
  }
}
puts "clock drops: $drops buffers at strap crossings"

# Around each drop the grid gets LOCAL_STRAPS more M5 pairs on either side of the crossing, 1.08 um
# apart and 5.4 um up and down from the drop's row, with the grid's own via stacks to every rail
# and M6 strap that they cross. One via stack a rail carries the drop's current badly.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(5.4 * $dbu)}]
set step [expr {round(1.08 * $dbu)}]
set added 0
set vias 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set swire [lindex [$net getSWires] 0]
  set straps {}
  set rails {}
  set lines {}
  set stacks {}
  foreach shape [$swire getWires] {
    if {[$shape isVia]} {
      set via [$shape getBlockVia]
      if {$via eq "NULL"} { set via [$shape getTechVia] }
      dict lappend stacks "[expr {([$shape xMin] + [$shape xMax]) / 2}],[expr {([$shape yMin] + [$shape yMax]) / 2}]" \
        [list [[$via getBottomLayer] getName] $via]
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer eq "M5" && [$shape dy] > [$shape dx]} { lappend straps $shape }
    if {$layer eq "M2" && [$shape dx] > [$shape dy]} { lappend rails $shape }
    if {$layer eq "M6" && [$shape dx] > [$shape dy]} { lappend lines $shape }
  }

  # the grid's own vias from a rail to M5 and from M5 to M6, taken from one crossing each
  set rail_stack {}
  set strap_via ""
  dict for {place entries} $stacks {
    set layers [lsort [lmap entry $entries { lindex $entry 0 }]]
    if {$layers eq {M2 M3 M4} && $rail_stack eq ""} {
      set rail_stack [lmap entry $entries { lindex $entry 1 }]
    } elseif {$layers eq {M5} && $strap_via eq ""} {
      set strap_via [lindex $entries 0 1]
    }
  }

  foreach drop [$block getInsts] {
    if {![string match clk_drop* [$drop getName]]} continue
    set centre_x [expr {([[$drop getBBox] xMin] + [[$drop getBBox] xMax]) / 2}]
    set centre_y [expr {([[$drop getBBox] yMin] + [[$drop getBBox] yMax]) / 2}]
    set nearest ""
    foreach strap $straps {
      if {[$strap yMin] > $centre_y || [$strap yMax] < $centre_y} continue
      set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
      if {$nearest eq "" || abs($x - $centre_x) < abs($nearest - $centre_x)} {
        set nearest $x
        set half [expr {[$strap dx] / 2}]
        set low [expr {max([$strap yMin], $centre_y - $reach)}]
        set high [expr {min([$strap yMax], $centre_y + $reach)}]
      }
    }
    for {set count 1} {$count <= $::env(LOCAL_STRAPS)} {incr count} {
      foreach x [list [expr {$nearest - $count * $step}] [expr {$nearest + $count * $step}]] {
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
        foreach rail $rails {
          set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
          if {$y < $low || $y > $high || $x < [$rail xMin] || $x > [$rail xMax]} continue
          foreach via $rail_stack {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr vias
          }
        }
        foreach line $lines {
          set y [expr {([$line yMin] + [$line yMax]) / 2}]
          if {$y < $low || $y > $high || $x < [$line xMin] || $x > [$line xMax]} continue
          odb::dbSBox_create $swire $strap_via $x $y STRIPE
          incr vias
        }
        incr added
      }
    }
  }
}
puts "clock drops: $added M5 straps with $vias vias added around them"
