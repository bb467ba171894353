# port delays count from the mean arrival, which the tree has now set
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set ::delay_cell $::env(CLOCK_DROP_DELAY_CELL)
set ::delay_master [[ord::get_db] findMaster $::delay_cell]

# the tile's register latency at the edge that its clock pin sees (tile_latency)
source [file join [file dirname [info script]] clock_align.tcl]

# latency of a clock pin at the slow corner, midway between early and late
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of core_clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc tiles {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "clos_tile"} {
      regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile
      dict set found $tile $inst
    }
  }
  return $found
}

proc drop_of {tile_inst} {
  return [[[[$tile_inst findITerm clk] getNet] getFirstOutput] getInst]
}

# a buffer between pins and their driver, placed at the first pin's cell or at the cell given
proc delay_pins {pins name {cell ""} {place ""}} {
  if {$cell eq ""} {
    set cell $::delay_cell
  }
  if {$place eq ""} {
    set place [[lindex $pins 0] getInst]
  }
  set sta_pins [lmap pin $pins { sta::db_to_sta_pin $pin }]
  set held {}
  foreach pin $pins {
    set inst [$pin getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch false
      lappend held $inst
    }
  }
  set net [[lindex $pins 0] getNet]
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch false
  set buffer [insert_buffer -load_pins $sta_pins -buffer_cell $cell -buffer_name $name -net_name ${name}_net]
  set buffer [$::block findInst [get_full_name $buffer]]
  set box [$place getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach inst $held {
    $inst setDoNotTouch true
  }
  $net setDoNotTouch $net_held
  return $buffer
}

proc clock_table {file} {
  set mean [mean_clock_arrival core_clk slow]
  set out [open $file w]
  puts $out "tile pin_ps latency_ps tile_registers_ps top_mean_ps offset_ps"
  set offsets {}
  dict for {tile inst} [tiles] {
    set pin [sta::db_to_sta_pin [$inst findITerm clk]]
    set arrival [pin_arrival $pin]
    set latency [tile_latency [get_property $pin slew_max_rise]]
    set offset [expr {$arrival + $latency - $mean}]
    dict set offsets $tile $offset
    puts $out [format "%d %.1f %.1f %.1f %.1f %.1f" $tile $arrival $latency [expr {$arrival + $latency}] $mean $offset]
  }
  close $out
  return $offsets
}

# The drops hang on a buffered trunk in the middle of the spine, so that no clock net of the top runs
# far: one buffer for each half of the die, then one for each column of tiles, which feeds the drops
# of the upper and the lower tile. Left as one net from the root to every drop, the trunk was an RC
# line of some 1,000 um, whose delay the placement's estimate and the global route's differed on by
# up to 90 ps a tile.
set root [$::block findInst [lindex [lmap inst [$::block getInsts] {
  if {[string match clk_root* [$inst getName]]} { $inst getName } else { continue }
}] 0]]
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_DROP_CELL)]

proc trunk_buffer {name x y input_net} {
  set buffer [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    $buffer setOrient [$row getOrient]
    $buffer setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
    break
  }
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch true
  lappend ::trunk_nets $output
  return $output
}

set columns [dict create]
dict for {tile inst} [tiles] {
  set drop [drop_of $inst]
  dict lappend columns [lindex [$drop getLocation] 0] $drop
}
set sides [dict create]
foreach column_x [lsort -integer [dict keys $columns]] {
  dict lappend sides [expr {$column_x < $root_x ? "left" : "right"}] $column_x
}
set ::trunk_nets {}
$root_net setDoNotTouch false
dict for {side column_xs} $sides {
  set side_x [expr {round(([tcl::mathfunc::min {*}$column_xs] + [tcl::mathfunc::max {*}$column_xs]) / 2.0)}]
  set side_net [trunk_buffer clk_trunk_$side $side_x $root_y $root_net]
  foreach column_x $column_xs {
    set column_net [trunk_buffer clk_column_[expr {$column_x / $::dbu}] $column_x $root_y $side_net]
    foreach drop [dict get $columns $column_x] {
      set input [$drop findITerm A]
      set old [$input getNet]
      $drop setDoNotTouch false
      $input disconnect
      $input connect $column_net
      $drop setDoNotTouch true
    }
  }
}
foreach net [list $root_net {*}$::trunk_nets] {
  $net setDoNotTouch true
}
estimate_parasitics -placement
source [file join [file dirname [info script]] gate_trees.tcl]

# Where the tiles are late, the top's registers wait for the latest tile: the root's other loads get
# buffers in series at the root, each step measured. These are drop cells, since a small buffer on the
# top's whole tree, placed at one of its loads, once added 127 ps in one step, and each tile then took
# five buffers to catch up.
set offsets [clock_table $::env(RESULTS_DIR)/clock_before.txt]
set latest [tcl::mathfunc::max {*}[dict values $offsets]]
set step 0
while {$latest > $::tolerance && $step < 40} {
  set loads {}
  foreach term [$root_net getITerms] {
    if {[$term isOutputSignal] || [regexp {^clk_(drop|trunk)} [[$term getInst] getName]]} continue
    lappend loads $term
  }
  set buffer [delay_pins $loads clk_wait_[incr step] $::env(CLOCK_DROP_CELL) $root]
  [[$buffer findITerm Y] getNet] setDoNotTouch true
  $buffer setDoNotTouch true
  estimate_parasitics -placement
  set offsets [clock_table $::env(RESULTS_DIR)/clock_before.txt]
  set latest [tcl::mathfunc::max {*}[dict values $offsets]]
}
puts "clock balance: $step buffers ahead of the top's tree"

# each early tile then gets buffers ahead of its drop, sized from the first buffer's delay
proc delay_drop {tile count} {
  set drop [drop_of [dict get [tiles] $tile]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [delay_pins [list [$drop findITerm A]] clk_lag_${tile}_[incr ::lag_serial($tile)]]
    $buffer setDoNotTouch true
    [[$buffer findITerm Y] getNet] setDoNotTouch true
  }
}
array set ::lag_serial {}
dict for {tile offset} $offsets {
  if {$offset < -$::tolerance} {
    delay_drop $tile 1
  }
}
estimate_parasitics -placement
set first $offsets
set offsets [clock_table $::env(RESULTS_DIR)/clock_before.txt]
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {tile offset} $offsets {
    if {$offset >= -$::tolerance} continue
    set each [expr {[dict get $offsets $tile] - [dict get $first $tile]}]
    if {$each < 5} { set each 5 }
    set count [expr {int(floor((-$offset - $::tolerance / 2.0) / $each))}]
    if {$count < 1} { set count 1 }
    delay_drop $tile $count
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
  set first $offsets
  set offsets [clock_table $::env(RESULTS_DIR)/clock_before.txt]
}
file rename -force $::env(RESULTS_DIR)/clock_before.txt $::env(RESULTS_DIR)/clock_balance.txt
puts "clock balance: tile pins against the top's registers, slow corner"
puts [exec cat $::env(RESULTS_DIR)/clock_balance.txt]

# the port delays follow the new arrivals
read_sdc $::env(TOP_FLOW_SDC)
report_clock_skew -digits 1
report_clock_latency -digits 1

source $::env(TOP_REPAIR_TCL)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
clock_table $::env(RESULTS_DIR)/clock_repaired.txt
puts [exec cat $::env(RESULTS_DIR)/clock_repaired.txt]
