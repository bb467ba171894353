# One delay cell for each cluster flit bit, on the branch that the queue entries store. The chip's
# minimum delay of 0 at the port leaves these entries about one such cell short of hold at the fast
# corner, while the branch into the destination decode has no time to give.
set hold_cell $::env(INPUT_HOLD_CELL)
set count 0
foreach port [get_ports cl_flit*] {
  set port_net [get_nets -of_objects $port]
  foreach buffer_input [get_pins -of_objects $port_net -filter "direction == input"] {
    set buffer [get_cells -of_objects $buffer_input]
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set stored {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match *.g_entry*/D [get_full_name $load]]} {
        lappend stored $load
        continue
      }
      set gate [get_cells -of_objects $load]
      set outputs [get_pins -quiet -of_objects $gate -filter "direction == output"]
      if {![llength $outputs]} continue
      foreach sink [get_pins -quiet -of_objects [get_nets -quiet -of_objects $outputs] -filter "direction == input"] {
        if {[string match *.g_entry*/D [get_full_name $sink]]} {
          lappend stored $load
          break
        }
      }
    }
    if {[llength $stored]} {
      insert_buffer -buffer_cell $hold_cell -load_pins $stored -buffer_name entry_hold -net_name entry_hold
      incr count
    }
  }
}
puts "input holds: $count cells of $hold_cell"
if {!$count} {
  error "input holds: no queue entry found behind cl_flit"
}
