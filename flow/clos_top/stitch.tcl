# The top's own flops are stitched by place into the scan ports that no tile uses. Each chain holds
# one clock domain: the last of those ports takes the flops on pclk, the others those on clk.
set block [ord::get_db_block]
set max_chain_flops 600

# own chains
set own_chains {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} continue
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend own_chains $chain
  }
}
set own_chains [lsort -integer $own_chains]
if {[llength $own_chains] < 2} {
  error "scan stitch: [llength $own_chains] unused scan inputs, expected one for pclk and at least one for clk"
}
set domain_chains [dict create pclk [lrange $own_chains end end] clk [lrange $own_chains 0 end-1]]

# clock domain of a net, traced back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# First stages of the synchronizers, by instance name. The instances and the register that takes
# the asynchronous input are read from the RTL, so that a renamed synchronizer is still found.
set rtl_dir [file normalize [file join [file dirname [info script]] .. .. rtl]]
set sync_modules {clos_sync clos_reset_sync}
set first_stages {}
foreach module $sync_modules {
  set source [open [file join $rtl_dir $module.sv]]
  set text [read $source]
  close $source
  foreach {match register} [regexp -all -inline {(\w+)\s*<=\s*async_\w+\s*;} $text] {
    lappend first_stages $register
  }
}
set sync_instances {}
foreach file [glob [file join $rtl_dir *.sv]] {
  set source [open $file]
  set text [read $source]
  close $source
  foreach {match module instance} [regexp -all -inline \
      [format {\m(%s)\M(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(} [join $sync_modules |]] $text] {
    lappend sync_instances $instance
  }
}
if {[llength $first_stages] == 0 || [llength $sync_instances] == 0} {
  error "scan stitch: no synchronizer found in $rtl_dir"
}
set first_stage_pattern [format {(^|\.)(%s)\.(%s)(\\?\[\d+\\?\])?(\$|$)} \
  [join [lsort -unique $sync_instances] |] [join [lsort -unique $first_stages] |]]
puts "scan stitch: no chain ends on [join [lsort -unique $first_stages] ,] of [join [lsort -unique $sync_instances] {, }]"

# flops by domain, in rows of alternating direction
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flops [dict create clk {} pclk {}]
set clock_ports [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_ports $clock_net]} {
    dict set clock_ports $clock_net [clock_port $clock_net]
  }
  set domain [dict get $clock_ports $clock_net]
  if {![dict exists $flops $domain]} {
    error "scan stitch: [$inst getName] is clocked from '$domain', not from clk or pclk"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  dict lappend flops $domain [list $row $x $inst]
}

# chains of each domain, cut evenly
set chains {}
dict for {domain members} $flops {
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  set ports [dict get $domain_chains $domain]
  set count [llength $members]
  set per_chain [expr {($count + [llength $ports] - 1) / [llength $ports]}]
  puts "scan stitch: $domain $count flops in [llength $ports] chains, up to $per_chain a chain"
  if {$per_chain > $max_chain_flops} {
    error "scan stitch: $domain needs $per_chain flops a chain in [llength $ports] chains, over the limit of $max_chain_flops"
  }
  for {set index 0} {$index < [llength $ports]} {incr index} {
    set first [expr {$index * $count / [llength $ports]}]
    set last [expr {($index + 1) * $count / [llength $ports] - 1}]
    set chain_flops {}
    foreach member [lrange $members $first $last] {
      lappend chain_flops [lindex $member 2]
    }
    dict set chains [lindex $ports $index] $chain_flops
  }
}

# The scan outputs are timed in mode func too, against the port budget of the cluster ports, so each
# chain ends on its flop nearest to its scan output port: the one long hop moves into the chain, where
# mode shift has a 10 ns cycle.
dict for {chain chain_flops} $chains {
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest -1
  set nearest_distance 0
  for {set index 0} {$index < [llength $chain_flops]} {incr index} {
    set inst [lindex $chain_flops $index]
    if {[regexp $first_stage_pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  if {$nearest >= 0} {
    set moved [lindex $chain_flops $nearest]
    dict set chains $chain [linsert [lreplace $chain_flops $nearest $nearest] end $moved]
  }
}

# A chain that ends on a synchronizer's first stage takes the nearest flop before it that is not one
# as its last, so that the scan output is never timed from a first stage.
dict for {chain chain_flops} $chains {
  if {[llength $chain_flops] == 0} {
    error "scan stitch: chain $chain has no flops"
  }
  if {![regexp $first_stage_pattern [[lindex $chain_flops end] getName]]} continue
  for {set index [expr {[llength $chain_flops] - 2}]} {$index >= 0} {incr index -1} {
    if {![regexp $first_stage_pattern [[lindex $chain_flops $index] getName]]} break
  }
  if {$index < 0} {
    error "scan stitch: chain $chain holds only first stages of synchronizers"
  }
  set moved [lindex $chain_flops $index]
  puts "scan stitch: chain $chain ends on [[lindex $chain_flops end] getName], [$moved getName] moved to its end"
  set chain_flops [linsert [lreplace $chain_flops $index $index] end $moved]
  dict set chains $chain $chain_flops
}

# stitch, and free each scan output of its constant
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain flops inversions first last"
foreach chain [lsort -integer [dict keys $chains]] {
  set chain_flops [dict get $chains $chain]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach inst $chain_flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the port leaves its constant, and the cells that only drove it go
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    set driver [lindex [$old getITerms] 0]
    odb::dbNet_destroy $old
    set old "NULL"
    if {$driver eq ""} break
    set cell [$driver getInst]
    foreach term [$cell getITerms] {
      if {[$term isInputSignal]} {
        set old [$term getNet]
      }
    }
    odb::dbInst_destroy $cell
  }

  set length [llength $chain_flops]
  puts $report [format "%d %d %d %s %s" $chain $length $length \
    [[lindex $chain_flops 0] getName] [[lindex $chain_flops end] getName]]
}
close $report

# a buffer at each of these scan ports, so that no chain end is driven or loaded straight from the edge
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
foreach chain [dict keys $chains] {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set term [$block findBTerm $name]
    set net [$term getNet]
    set buffer [odb::dbInst_create $block $buffer_master "port_[string map {[ "" ] ""} $name]"]
    set inner [odb::dbNet_create $block "[$buffer getName]_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$term getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set pin [[lindex [$term getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x [expr {$y / $row_height * $row_height}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
