# A buffer tree for test_mode. The flow's constraints of placement hold it by case analysis, so the
# repair leaves it as it is, and it reached its loads across the die with several ns of slew.
# scan_en is held the same way, but the repair after global placement buffers it all the same, with
# fewer buffers than this tree would take, so it is left to the repair.
# The flow sources this file inside a procedure, so the settings that the procedures read are global.
global rows leaf_master upper_master leaf_fanout upper_fanout leaf_span upper_span reach test_tree_branch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set upper_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_fanout 24
set upper_fanout 8
set leaf_span [expr {60 * $dbu}]
set upper_span [expr {150 * $dbu}]

# a branch longer than this gets repeaters
set reach [expr {100 * $dbu}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the nearest place in a row to a point
proc row_place {x y width} {
  set best ""
  foreach row $::rows {
    lassign $row x_min y_min x_max y_max
    set place_x [expr {min(max($x, $x_min), $x_max - $width)}]
    set distance [expr {abs($place_x - $x) + abs($y_min - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $place_x $y_min]
    }
  }
  return [lrange $best 1 2]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# a buffer placed at a point, with its output net; gives the point of its input pin and the pin
proc place_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm Y] connect [odb::dbNet_create $block "${name}_net"]
  lassign [row_place [expr {$x - [$master getWidth] / 2}] $y [$master getWidth]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] [$buffer findITerm A]]
}

# a load joins a driver's net, through repeaters where it lies beyond reach
proc join_load {driver_x driver_y net load name} {
  lassign $load x y iterm
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set repeaters 0
  while {$distance > $::reach} {
    set share [expr {double($::reach) / $distance}]
    set driver_x [expr {round($driver_x + ($x - $driver_x) * $share)}]
    set driver_y [expr {round($driver_y + ($y - $driver_y) * $share)}]
    lassign [place_buffer $::upper_master "${name}_$repeaters" $driver_x $driver_y] driver_x driver_y input
    $input connect $net
    set net [[[$input getInst] findITerm Y] getNet]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    incr repeaters
  }
  $iterm disconnect
  $iterm connect $net
  return $repeaters
}

# groups of loads, halved across their longer side until each is small and close enough
proc split_loads {loads fanout span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout && $width + $height <= $span || [llength $loads] == 1} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $fanout $span] \
    [split_loads [lrange $loads $half end] $fanout $span]]
}

proc build_tree {port} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set net [$term getNet]

  # loads, through any buffers already on the net, which go
  set loads {}
  set old_buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![$inst isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        lappend old_buffers $inst
      } else {
        lappend loads [concat [pin_place $iterm] $iterm]
      }
    }
  }
  foreach inst $old_buffers {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $output
    odb::dbInst_destroy $inst
  }
  set sinks [llength $loads]

  # Levels from the loads up, each buffer at the middle of its group. Where no two loads of a level
  # lie close enough to share a buffer, the span is doubled and the long branches get repeaters.
  set level 0
  set buffers 0
  set repeaters 0
  while {1} {
    if {$level == 0} {
      set groups [split_loads $loads $::leaf_fanout $::leaf_span]
    } else {
      set span $::upper_span
      set groups [split_loads $loads $::upper_fanout $span]
      while {[llength $groups] == [llength $loads] && [llength $loads] > 1} {
        set span [expr {$span * 2}]
        set groups [split_loads $loads $::upper_fanout $span]
      }
      if {[llength $groups] == 1} break
    }
    set master [expr {$level ? $::upper_master : $::leaf_master}]
    set next {}
    set index 0
    foreach group $groups {
      if {$level && [llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
      }
      set name "${port}_tree_${level}_$index"
      set buffer [place_buffer $master $name [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      lassign $buffer driver_x driver_y input
      set output [[[$input getInst] findITerm Y] getNet]
      foreach load $group {
        incr repeaters [join_load $driver_x $driver_y $output $load ${name}_repeater_[incr ::test_tree_branch]]
      }
      lappend next $buffer
      incr index
    }
    puts "test trees: $port level $level, $index buffers"
    incr buffers $index
    set loads $next
    incr level
  }

  # the root stands at the port
  set pin [[lindex [$term getBPins] 0] getBBox]
  set root [place_buffer $::upper_master "${port}_tree_root" [$pin xMin] [$pin yMin]]
  lassign $root driver_x driver_y input
  $input connect $net
  set output [[[$input getInst] findITerm Y] getNet]
  foreach load $loads {
    incr repeaters [join_load $driver_x $driver_y $output $load ${port}_tree_root_repeater_[incr ::test_tree_branch]]
  }
  incr buffers
  puts "test trees: $port $sinks loads, [llength $old_buffers] buffers removed, $buffers buffers and $repeaters\
    repeaters placed in [expr {$level + 1}] levels"
}

set test_tree_branch 0
build_tree test_mode
global_connect
