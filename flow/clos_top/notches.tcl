# The grid leaves the notches, where its straps would block the tiles' pins on the notch floor
# and wall, and where no row needs them. Straps that run on into the spine are cut back to the
# notch edge.
set block [ord::get_db_block]
set notches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clos_tile"} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] + 3 * [$box dx] / 4}]
  if {[$inst getOrient] eq "R0"} {
    lappend notches [list $left [expr {[$box yMin] + 3 * [$box dy] / 4}] [$box xMax] [$box yMax]]
  } else {
    lappend notches [list $left [$box yMin] [$box xMax] [expr {[$box yMin] + [$box dy] / 4}]]
  }
}

# a strap that crosses the spine from one notch to another is cut in two passes
set removed 0
set cut 1
while {$cut} {
  set cut 0
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getName] ni {M2 M3 M4 M5 M6}} continue
        foreach notch $notches {
          lassign $notch x0 y0 x1 y1
          if {[$shape xMin] >= $x1 || [$shape xMax] <= $x0 || [$shape yMin] >= $y1 || [$shape yMax] <= $y0} continue
          if {![$shape isVia]} {
            set type [$shape getWireShapeType]
            if {[$shape dx] < [$shape dy]} {
              if {[$shape yMin] < $y0} { odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] $y0 $type }
              if {[$shape yMax] > $y1} { odb::dbSBox_create $swire $layer [$shape xMin] $y1 [$shape xMax] [$shape yMax] $type }
            } else {
              if {[$shape xMin] < $x0} { odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] $x0 [$shape yMax] $type }
              if {[$shape xMax] > $x1} { odb::dbSBox_create $swire $layer $x1 [$shape yMin] [$shape xMax] [$shape yMax] $type }
            }
          }
          odb::dbSBox_destroy $shape
          incr removed
          set cut 1
          break
        }
      }
    }
  }
}
puts "notches: $removed grid shapes cut back"

# The wires of the notch wall pins turn into the spine in the gcell columns beside the wall, and an M5
# pair there would take their horizontal tracks with its via stacks. Pairs within WALL_STRAP_CLEARANCE
# of a wall are therefore taken out, vias and all, but for a stub at each notch mouth.
set clearance [expr {round($::env(WALL_STRAP_CLEARANCE) * [$block getDbUnitsPerMicron])}]
set mouths {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clos_tile"} continue
  set box [$inst getBBox]
  set wall [expr {[$box xMin] + 3 * [$box dx] / 4}]
  if {[$inst getOrient] eq "R0"} {
    lappend mouths [list $wall [$box yMax] 1]
  } else {
    lappend mouths [list $wall [$box yMin] -1]
  }
}

# The rows of the spine at a notch mouth hold the link drivers of the tile's pins there, and without the
# wall pair their rails were fed from pairs 19.4 um apart, which gave the top's worst drop. Each wall
# pair therefore keeps a stub from the mouth to the nearest M6 strap of its net, with its vias.
set columns {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set lines {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [$shape dx] > [$shape dy]} {
        lappend lines $shape
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5" || [$shape dy] < [$shape dx]} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set bands {}
      foreach mouth $mouths {
        lassign $mouth wall edge side
        if {[$shape xMax] <= $wall - $clearance || [$shape xMin] >= $wall + $clearance} continue
        set nearest ""
        foreach line $lines {
          if {$x < [$line xMin] || $x > [$line xMax]} continue
          set y [expr {([$line yMin] + [$line yMax]) / 2}]
          if {($y - $edge) * $side <= 0} continue
          if {$nearest eq "" || abs($y - $edge) < abs([lindex $nearest 0] - $edge)} {
            set nearest [list $y [$line yMin] [$line yMax]]
          }
        }
        if {$nearest eq ""} continue
        if {$side > 0} {
          lappend bands [list $edge [lindex $nearest 2]]
        } else {
          lappend bands [list [lindex $nearest 1] $edge]
        }
      }
      if {$bands ne ""} {
        dict lappend columns [$net getName] [list [$shape xMin] [$shape xMax] $bands]
      }
    }
  }
}

# the stacks to the rails sit on the M3 and M4 tracks, so their vias and jogs on M3 and M4 stand up to
# a track or two beside the strap
set reach [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set taken 0
set stubs 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  if {![dict exists $columns [$net getName]]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5}} continue
      } elseif {[[$shape getTechLayer] getName] ni {M3 M4 M5}} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      foreach column [dict get $columns [$net getName]] {
        lassign $column low high bands
        if {$x < $low - $reach || $x > $high + $reach} continue
        if {![$shape isVia] && [[$shape getTechLayer] getName] ne "M5" && [$shape dx] > 2 * $reach} break
        set kept 0
        foreach band $bands {
          if {[$shape yMin] >= [lindex $band 0] && [$shape yMax] <= [lindex $band 1]} {
            set kept 1
          }
        }
        if {$kept} break
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
          foreach band $bands {
            lassign $band bottom top
            set bottom [expr {max($bottom, [$shape yMin])}]
            set top [expr {min($top, [$shape yMax])}]
            if {$top <= $bottom} continue
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] $bottom [$shape xMax] $top [$shape getWireShapeType]
            incr stubs
          }
        }
        odb::dbSBox_destroy $shape
        incr taken
        break
      }
    }
  }
}
puts "notches: $taken grid shapes of the M5 pairs beside the walls taken out, $stubs stubs left at the mouths"

source [file join [file dirname [info script]] clock_drops.tcl]
