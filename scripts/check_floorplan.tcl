set failures 0
proc check {condition text} {
  upvar #0 failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# the flow's settings
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
check {[dict get $settings MAX_ROUTING_LAYER] eq "M6"} "signals route up to M6 ([dict get $settings MAX_ROUTING_LAYER])"
check {[dict get $settings MIN_ROUTING_LAYER] eq "M2"} "signals route from M2 ([dict get $settings MIN_ROUTING_LAYER])"
check {abs([dict get $settings TILE_UTILIZATION] - 0.52) < 1e-6} "starting utilization 0.52 ([dict get $settings TILE_UTILIZATION])"

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# outline: an L with the notch at the right of the spine edge
read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]
set notch_x [expr {$width * 3 / 4}]
set notch_y [expr {$height * 3 / 4}]
set outline [[$block getDieAreaPolygon] getPoints]
set expected [list [list 0 0] [list 0 $height] [list $notch_x $height] [list $notch_x $notch_y] [list $width $notch_y] [list $width 0]]
check {[lsort $outline] eq [lsort $expected]} "die is an L with a notch of a quarter of width and depth: $outline"

# starting utilization of the synthesized cells with scan over the core
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set utilization [expr {double($cell_area) / $row_area}]
check {abs($utilization - 0.52) <= 0.015} [format "starting utilization %.3f within 0.015 of 0.52" $utilization]

proc in_notch {box} {
  upvar #0 notch_x notch_x notch_y notch_y
  expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}
}
set rows 0
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} { incr rows }
}
check {$rows == 0} "no row in the notch ($rows)"

# placed design
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]

set cells 0
set plain 0
set unstitched 0
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} { incr cells }
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DH* $name] || [string match DL* $name]} { incr plain }
  if {[string match SDF* $name] && [[$inst findITerm SI] getNet] eq "NULL"} { incr unstitched }
}
check {$cells == 0} "no cell in the notch ($cells)"
check {$plain == 0} "every flop is a scan flop ($plain plain flops or latches)"
check {$unstitched == 0} "every scan flop is on a chain ($unstitched unstitched)"

set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} { incr wires }
    }
  }
}
check {$wires == 0} "no supply wire in the notch ($wires)"

# pins by side, layer and bit column
set links [llength [get_ports up_valid*]]
set columns [expr {[llength [get_ports up_flit*]] / $links}]
set column_width [expr {double($width) / $columns}]
set misplaced {}
set supplies 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} { incr supplies }
      }
    }
    continue
  }
  set pin [lindex [$term getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name (none)"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bit -1
  regexp {\[(\d+)\]$} $name -> index
  if {[regexp {^(up|mi|mo|eg)_flit} $name]} {
    set bit [expr {$index % $columns}]
    set edge [expr {$x < $notch_x ? $height : $notch_y}]
    set ok [expr {[$box yMax] == $edge && $layer in {M3 M5}}]
  } elseif {[regexp {^(cl|sl)_flit} $name]} {
    set bit [expr {$index % $columns}]
    set ok [expr {[$box yMin] == 0 && $layer in {M3 M5}}]
  } elseif {[regexp {^(cl|sl)_} $name]} {
    set ok [expr {[$box yMin] == 0 && $layer in {M3 M5}}]
  } else {
    set ok [expr {[$box xMax] == $notch_x && $y > $notch_y && $layer eq "M4"}]
  }
  if {$bit >= 0 && int($x / $column_width) != $bit} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ($layer at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}])"
  }
}
check {[llength $misplaced] == 0} "link pins on the spine edge and notch floor, cluster and slice pins on the outer edge, in their bit columns, the rest on the notch side on M4 ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# the router reaches no pin closer than 0.1 um to the notch's inner corner
set cramped {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] > $notch_x - 100 && [$box yMax] > $notch_y - 100
          && [$box xMin] < $notch_x + 100 && [$box yMin] < $notch_y + 100} {
        lappend cramped "[$term getName] ([expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}])"
      }
    }
  }
}
check {[llength $cramped] == 0} "every pin 0.1 um clear of the notch's inner corner ([llength $cramped] too close: [lrange $cramped 0 4])"

check {$supplies >= 2} "supply pins on M6 for the top ($supplies)"

# scan chains from each input to its output, through trees of buffers and inverters
proc next_on_chain {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach out [$net getBTerms] {
      if {[string match scan_out* [$out getName]]} { return [list port [$out getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  set net [$term getNet]
  set length 0
  set end ""
  while {$length <= 600} {
    lassign [next_on_chain $net] kind found
    if {$kind ne "flop"} {
      set end $found
      break
    }
    incr length
    set net [[$found findITerm QN] getNet]
  }
  check {$end ne "" && $length > 0 && $length <= 600} "chain from [$term getName] reaches $end through $length flops"
}

puts "$failures failed"
if {$failures} {
  exit 1
}
