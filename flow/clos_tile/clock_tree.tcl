# port delays count from the mean arrival, which the tree has now set
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)

report_clock_skew -digits 1
report_clock_latency -digits 1

# The chains are stitched again by clock branch. Flops on one leaf net of the tree clock together, so
# a shift path needs a hold buffer only where a chain steps from one leaf net to the next.
set block [ord::get_db_block]
set core [$block getCoreArea]
set chains [llength [get_ports scan_in*]]

proc shift_source {flop} {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc step_length {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# flops by the net at their clock pin
set groups [dict create]
set leaf [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan order: [$inst getName] has no clock net"
  }
  lassign [$inst getLocation] x y
  dict lappend groups [$clock getName] [list $x $y $inst]
  dict set leaf $inst [$clock getName]
}
set count [dict size $leaf]

# the placed chains, for comparison
set crossings_before 0
set wire_before 0
dict for {inst net} $leaf {
  set source [shift_source $inst]
  if {$source eq "" || ![dict exists $leaf $source]} continue
  if {[dict get $leaf $source] ne $net} {
    incr crossings_before
  }
  incr wire_before [step_length $source $inst]
}

# groups in bands about one group high, alternating direction
set band [expr {int(sqrt(double([$core dx]) * [$core dy] / [dict size $groups]))}]
set order {}
dict for {net flops} $groups {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 0]
    incr sum_y [lindex $flop 1]
  }
  set x [expr {$sum_x / [llength $flops]}]
  set row [expr {($sum_y / [llength $flops] - [$core yMin]) / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  lappend order [list $row $x $net]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]

# within a group, each next flop is the nearest one left
set sequence {}
set here_x [$core xMin]
set here_y [$core yMin]
foreach entry $order {
  set left [dict get $groups [lindex $entry 2]]
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $left {
      lassign $flop x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] here_x here_y inst
    lappend sequence $inst
    set left [lreplace $left $best $best]
  }
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc inverts {inst} {
  string match *INV* [[$inst getMaster] getName]
}

# the net into the chain's first scan input, through the buffers and inverters after scan_in
proc chain_start {term} {
  set inversions 0
  set net [$term getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set cells {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $net $inversions]
      }
      lappend cells $inst
    }
    if {[llength $cells] != 1 || [single_input [lindex $cells 0]] eq ""} break
    set inst [lindex $cells 0]
    if {[inverts $inst]} {
      incr inversions
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "scan order: no scan input found from [$term getName]"
}

# The chain's last flop drives scan_out through cells that may also drive functional loads, where the
# repair buffered its output. The chain is cut after the last net that only leads to the port.
proc chain_end {term} {
  set inversions 0
  set port [$term getName]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$term getNet]
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq ""} break
    if {$loads > 1 || [string match SDFH* [[$driver getMaster] getName]]} {
      return [list $term $inversions]
    }
    set term [single_input $driver]
    if {$term eq ""} break
    if {[inverts $driver]} {
      incr inversions
    }
  }
  error "scan order: no flop found before $port"
}

set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend ends [concat [chain_start [$block findBTerm "scan_in\[$chain\]"]] \
    [chain_end [$block findBTerm "scan_out\[$chain\]"]]]
}

# every scan input is freed, then the chains are stitched between their ends in the new order
set freed {}
foreach inst $sequence {
  set pin [$inst findITerm SI]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    lappend freed [$net getName]
  }
  $pin disconnect
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain flops inversions first last"
set crossings 0
set wire 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  lassign [lindex $ends $chain] net inversions pin outer_inversions
  incr inversions [expr {$outer_inversions + $last - $first + 1}]
  set previous ""
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $sequence $index]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: [$inst getName] drives no net"
    }
    if {$previous ne ""} {
      if {[dict get $leaf $previous] ne [dict get $leaf $inst]} {
        incr crossings
      }
      incr wire [step_length $previous $inst]
    }
    set previous $inst
  }

  lappend freed [[$pin getNet] getName]
  $pin disconnect
  $pin connect $net

  puts $report [format "%d %d %d %s %s" $chain [expr {$last - $first + 1}] $inversions \
    [[lindex $sequence $first] getName] [[lindex $sequence $last] getName]]
}
close $report

# buffers and inverters that drove a freed scan input alone go, with their nets
set removed 0
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [$net isSpecial]} break
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {$input eq "" || [string match SDFH* [[$inst getMaster] getName]]} {
      error "scan order: [$inst getName] is left driving nothing"
    }
    odb::dbNet_destroy $net
    set net [$input getNet]
    odb::dbInst_destroy $inst
    incr removed
  }
}

set dbu [[$block getTech] getDbUnitsPerMicron]
puts [format "scan order: %d flops on %d clock nets in %d chains, %d steps between clock nets (%d before),\
  shift wire %.0f um (%.0f um before), %d cells removed" $count [dict size $groups] $chains $crossings \
  $crossings_before [expr {double($wire) / $dbu}] [expr {double($wire_before) / $dbu}] $removed]
estimate_parasitics -placement

source [file join [file dirname [info script]] input_holds.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
