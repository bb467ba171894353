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

# tiles 0 to 3 in the lower row and 4 to 7 mirrored in the upper row, so that every tile
# has its link pins on the spine and its cluster and slice pins on the die edge
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile
  set x [expr {double($edge_x + ($tile % 4) * ($tile_width + $channel)) / $dbu}]
  if {$tile < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {double($edge_y + $lower_shift) / $dbu}]] -orientation R0 -exact
  } else {
    set y [expr {double($top_edge - $upper_shift - $tile_height) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] pins.tcl]
