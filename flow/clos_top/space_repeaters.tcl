# The placer's wire length does not change while a repeater slides along its chain, so it leaves
# the chains bunched. Each run of repeaters between two ends is set at even steps along a path that
# leaves the first end across the spine, runs along a lane and turns to the second end. The lanes
# are spread evenly over the spine between the link regions, in the order of the heights at which
# the placer put the runs. The steps of each run start up to a quarter step early or late, so that
# runs between the same tiles do not stack their repeaters into one column, which blocks the
# horizontal tracks there. Each availability column buffer stands in the middle of the spine over
# the tiles that it drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lows {}
set highs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clos_tile"} continue
  if {[$inst getOrient] eq "R0"} {
    lappend lows [[$inst getBBox] yMax]
  } else {
    lappend highs [[$inst getBBox] yMin]
  }
}
set depth [expr {round($::env(LINK_REGION_DEPTH) * $dbu)}]
set lane_low [expr {[tcl::mathfunc::max {*}$lows] + $depth}]
set lane_high [expr {[tcl::mathfunc::min {*}$highs] - $depth}]
set spine_middle [expr {($lane_low + $lane_high) / 2}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The grid's M5 straps reach every rail through via stacks, which leave the gcell columns under them
# with the fewest horizontal tracks of the spine. A repeater's pins there add their own vias, so each
# repeater is moved sideways out of the strap columns, a gcell clear of the pair.
set ::strap_columns {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5" || [$shape dy] < 20 * $dbu} continue
      lappend ::strap_columns [list [$shape xMin] [$shape xMax]]
    }
  }
}
set ::strap_clearance [expr {round($::env(ROUTER_GCELL) * $dbu)}]

proc clear_of_straps {x width} {
  set half [expr {$width / 2 + $::strap_clearance}]
  foreach column $::strap_columns {
    lassign $column low high
    if {$x + $half <= $low || $x - $half >= $high} continue
    if {$x - $low < $high - $x} {
      set x [expr {$low - $half}]
    } else {
      set x [expr {$high + $half}]
    }
  }
  return $x
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  if {[string match link_repeater_* [$inst getName]]} {
    set x [clear_of_straps $x [$master getWidth]]
  }
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# the input pins that a buffer's output drives
proc loads_of {inst} {
  set loads {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load getInst] ne $inst} {
      lappend loads $load
    }
  }
  return $loads
}

proc is_repeater {iterm} {
  return [string match link_repeater_* [[$iterm getInst] getName]]
}

set columns 0
foreach inst [$block getInsts] {
  if {![string match link_column_* [$inst getName]]} continue
  set sum 0
  set count 0
  foreach load [loads_of $inst] {
    lassign [$load getAvgXY] found x y
    incr sum $x
    incr count
  }
  move_to $inst [expr {$sum / $count}] $spine_middle
  incr columns
}

set runs {}
foreach inst [$block getInsts] {
  if {![regexp {^link_(driver|column)_} [$inst getName]]} continue
  foreach first [loads_of $inst] {
    if {![is_repeater $first]} continue

    # the run of repeaters and the pin that ends it
    set run [list [$first getInst]]
    while 1 {
      set loads [loads_of [lindex $run end]]
      if {[llength $loads] != 1 || ![is_repeater [lindex $loads 0]]} break
      lappend run [[lindex $loads 0] getInst]
    }
    set heights [lsort -integer [lmap repeater $run { lindex [centre $repeater] 1 }]]
    lappend runs [list [lindex $heights [expr {[llength $heights] / 2}]] $inst $run [lindex $loads 0]]
  }
}

set index 0
set spaced 0
set runs [lsort -integer -index 0 $runs]
foreach entry $runs {
  lassign $entry height inst run end
  set lane [expr {round($lane_low + ($index + 0.5) * ($lane_high - $lane_low) / [llength $runs])}]
  incr index
  lassign [centre $inst] start_x start_y
  lassign [$end getAvgXY] found end_x end_y

  set first_leg [expr {abs($lane - $start_y)}]
  set middle_leg [expr {abs($end_x - $start_x)}]
  set length [expr {$first_leg + $middle_leg + abs($end_y - $lane)}]
  set step [expr {double($length) / ([llength $run] + 1)}]
  set along [expr {$step * (0.75 + 0.5 * fmod($index * 0.618, 1.0))}]
  foreach repeater $run {
    if {$along <= $first_leg} {
      set x $start_x
      set y [expr {$start_y + ($lane > $start_y ? 1 : -1) * $along}]
    } elseif {$along <= $first_leg + $middle_leg} {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $first_leg)}]
      set y $lane
    } else {
      set x $end_x
      set y [expr {$lane + ($end_y > $lane ? 1 : -1) * ($along - $first_leg - $middle_leg)}]
    }
    move_to $repeater $x $y
    set along [expr {$along + $step}]
    incr spaced
  }
}
puts "link repeaters: $spaced spaced in [llength $runs] runs, $columns column buffers placed"
