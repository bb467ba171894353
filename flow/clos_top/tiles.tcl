set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster clos_tile]
set tile_width [$master getWidth]
set tile_height [$master getHeight]
set edge_x [expr {round($::env(EDGE_WIDTH) * $dbu)}]
set edge_y [expr {round($::env(EDGE_HEIGHT) * $dbu)}]
set channel [expr {round($::env(TILE_CHANNEL) * $dbu)}]
set top_edge [expr {[[$block getDieArea] yMax] - $edge_y}]

# A pin at height y of the tile lands at the row's bottom edge plus y, or mirrored at the row's top
# edge less y. Each row is moved by the few nanometres that put the pins of every horizontal
# layer on the top's tracks, the lower row up and the upper row down.
proc row_shift {master base mirrored} {
  set block [ord::get_db_block]
  set targets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL" || [dict exists $targets [$layer getName]]} continue
    set tracks [[$block findTrackGrid $layer] getGridY]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$mirrored} {
      dict set targets [$layer getName] [list [expr {($base - $centre - [lindex $tracks 0]) % $pitch}] $pitch]
    } else {
      dict set targets [$layer getName] [list [expr {([lindex $tracks 0] - $base - $centre) % $pitch}] $pitch]
    }
  }
  for {set shift 0} {$shift <= [$block getDbUnitsPerMicron]} {incr shift} {
    set aligned 1
    dict for {name target} $targets {
      lassign $target offset pitch
      if {($shift - $offset) % $pitch != 0} { set aligned 0 }
    }
    if {$aligned} {
      puts "[expr {$mirrored ? "upper" : "lower"}] row moved by $shift nm for the tracks of [dict keys $targets]"
      return $shift
    }
  }
  error "no shift of the [expr {$mirrored ? "upper" : "lower"}] row puts the pins of [dict keys $targets] on tracks"
}
set lower_shift [row_shift $master $edge_y 0]
set upper_shift [row_shift $master $top_edge 1]

# The router's gcells are blocked where the tile's obstruction covers most of them, and it takes
# a pin on the notch floor or wall, which lies inside the tile's bounding box, as reached only
# through its own gcell. Each column and row is therefore moved by the fewest whole track steps
# that put the 0.144 um deep floor and wall pins into a gcell that is mostly notch: the part of
# the gcell on the tile's side must be NOTCH_GCELL_SHARE of it, within 40 nm.
set gcell [expr {round($::env(ROUTER_GCELL) * $dbu)}]
set wanted [expr {round($::env(NOTCH_GCELL_SHARE) * $::env(ROUTER_GCELL) * $dbu)}]
proc gcell_step {edge step tile_side_below gcell wanted} {
  foreach count {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set phase [expr {($edge + $count * $step) % $gcell}]
    set share [expr {$tile_side_below ? $phase : $gcell - $phase}]
    if {abs($share - $wanted) <= 40} {
      return [expr {$count * $step}]
    }
  }
  error "no move of up to six steps of $step nm puts the notch edge at $edge into place"
}
set column_step [expr {4 * 36}]
set row_step 48
set notch_x [expr {3 * $tile_width / 4}]
set notch_y [expr {3 * $tile_height / 4}]
set column_shifts {}
for {set column 0} {$column < 4} {incr column} {
  set wall [expr {$edge_x + $column * ($tile_width + $channel) + $notch_x}]
  lappend column_shifts [gcell_step $wall $column_step 1 $gcell $wanted]
}
set lower_move [gcell_step [expr {$edge_y + $lower_shift + $notch_y}] $row_step 1 $gcell $wanted]
set upper_floor [expr {$top_edge - $upper_shift - $notch_y}]
set upper_move [gcell_step $upper_floor $row_step 0 $gcell $wanted]
incr lower_shift $lower_move
incr upper_shift [expr {-$upper_move}]
puts "notch walls moved by $column_shifts nm, the lower row by $lower_move nm and the upper row by $upper_move nm"

# tiles 0 to 3 in the lower row and 4 to 7 mirrored in the upper row, so that every tile
# has its link pins on the spine and its cluster and slice pins on the die edge
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile
  set x [expr {double($edge_x + ($tile % 4) * ($tile_width + $channel) + [lindex $column_shifts [expr {$tile % 4}]]) / $dbu}]
  if {$tile < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {double($edge_y + $lower_shift) / $dbu}]] -orientation R0 -exact
  } else {
    set y [expr {double($top_edge - $upper_shift - $tile_height) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] pins.tcl]
