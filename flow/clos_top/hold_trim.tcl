# Hold cells that the extracted wires don't need, for the ECO. Hold is repaired in whole cells, after the
# tree on the placement's estimate and again on each extraction, and on the cluster inputs into the tiles
# sign-off found 13 to 29 ps of hold to spare at the fast corner behind two cells that cost 74 ps of
# setup at the slow one. Only cells on paths within the window of their setup limit are looked at.

# the cell delay of each corner, the larger of the two edges, from the buffer's early arc
proc buffer_delays {name} {
  with_output_to_variable text [list report_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  set delays {}
  foreach line [split $text \n] {
    if {![regexp {^\s*[\^v]\s*->\s*[\^v]\s+(\S+)} $line -> values]} continue
    set values [split $values :]
    if {[llength $values] != 2 * [llength $::env(CORNERS)]} {
      error "hold trim: cannot read the delays of $name: $line"
    }
    set index 0
    foreach corner $::env(CORNERS) {
      set early [lindex $values [expr {2 * $index}]]
      if {![dict exists $delays $corner] || $early > [dict get $delays $corner]} {
        dict set delays $corner $early
      }
      incr index
    }
  }
  if {[dict size $delays] != [llength $::env(CORNERS)]} {
    error "hold trim: no delays of $name"
  }
  return $delays
}

# After the last hold repair, each delay cell on such a path takes BUFx2 and each hold buffer goes, where
# every corner keeps the margin of hold. A swap is timed on the extracted wires. A buffer that goes
# leaves its two nets as one, which is timed without wires until the next extraction, so it needs 5 ps
# more.
proc trim_hold_buffers {margin window} {
  set fast_cell BUFx2_ASAP7_75t_L
  set candidates {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || !([string match hold* $name] || [string match HB* $master])} continue
    set output [get_pins -quiet $name/Y]
    if {$output eq "" || [get_property $output slack_max] > $window} continue
    lappend candidates [list $name [dict get [buffer_delays $name] [lindex $::env(CORNERS) 0]]]
  }

  # the slowest first, since each gives back that much setup
  set swapped 0
  set removed 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set inst [$::block findInst $name]
    set master [$inst getMaster]
    if {[$master getName] ne $fast_cell} {
      $inst swapMaster [[ord::get_db] findMaster $fast_cell]
      if {[hold_kept $name $margin]} {
        incr swapped
      } else {
        $inst swapMaster $master
        continue
      }
    }
    if {![string match hold* $name]} continue
    set delays [buffer_delays $name]
    set keep 0
    foreach corner $::env(CORNERS) {
      set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scene $corner] 0]
      if {$path eq "" || [get_property $path slack] - [dict get $delays $corner] < $margin + 5} {
        set keep 1
        break
      }
    }
    if {$keep} continue
    remove_buffers [list [get_cells $name]]
    incr removed
  }
  puts "hold trim: [llength $candidates] hold cells within $window ps of setup, $swapped made $fast_cell, $removed taken out"
  return [expr {$swapped + $removed}]
}

proc hold_kept {name margin} {
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scene $corner] 0]
    if {$path eq "" || [get_property $path slack] < $margin} {
      return 0
    }
  }
  return 1
}
