# The 80 flit registers of a link stage spread along the tile edge that they face, about 115 um, so one
# gate needs a two-level tree below it and the tree builder clocks the gate that much ahead of its
# registers, which the enable from the far tile loses. Each gate is split here into gates of at most
# CLOCK_GATE_GROUP registers, one for each stretch of the row, placed amid its registers, and each
# drives its group directly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size $::env(CLOCK_GATE_GROUP)
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]

set gates 0
set added 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {![string match *u_link.u_flit_gate* [$gate getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]

  # registers along the row
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  set loads [lsort -integer -index 0 $loads]
  set count [llength $loads]
  set groups [expr {($count + $group_size - 1) / $group_size}]

  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    set members [lrange $loads $first $last]

    if {$group == 0} {
      set inst $gate
      $inst swapMaster $gate_master
    } else {
      set inst [odb::dbInst_create $block $gate_master "[$gate getName]_$group"]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_$group"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }

    # amid the group
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $inst setPlacementStatus PLACED
  }
  incr gates
}
global_connect
puts "clock gates: $gates link gates split into [expr {$gates + $added}]"
detailed_placement
check_placement
