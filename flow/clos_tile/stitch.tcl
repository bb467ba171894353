# scan chains stitched by place: flops in rows, alternating direction, cut into equal chains
set block [ord::get_db_block]
set chains [llength [get_ports scan_in*]]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  lappend flops [list $row $x $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain flops inversions first last"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 2]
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

  puts $report [format "%d %d %d %s %s" $chain [expr {$last - $first + 1}] [expr {$last - $first + 1}] \
    [[lindex $flops $first 2] getName] [[lindex $flops $last 2] getName]]
}
close $report

# a buffer at each scan port, so that no chain end or enable is driven or loaded straight from the edge
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core_right [expr {[[$block getDieArea] xMax] * 3 / 4 - [[$block getCoreArea] xMin]}]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match scan_* $name]} continue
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
  $buffer setLocation [expr {min([$pin xMin], $core_right) - [$buffer_master getWidth] - 2 * $row_height}] [$pin yMin]
  $buffer setPlacementStatus PLACED
}
global_connect
