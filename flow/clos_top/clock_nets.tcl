# The nets from the clock drops to the tiles are buffered already (clock_drops.tcl), so the tree
# builder leaves them as they are.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![string match clk_drop* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  $net setDoNotTouch true
  $inst setDoNotTouch true
  incr kept
}
puts "clock nets: $kept drop nets kept"

source [file join [file dirname [info script]] clock_gates.tcl]
