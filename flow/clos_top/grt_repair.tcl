# Link segments that the global route takes round the notches run longer than their placement
# estimate, and some then pass the slew limit at the tile pins. The buffer that drives each such pin
# is made stronger here, on the global route's wires, and legalized. A repair of the design rules
# here would buffer every long wire of the top again (65,000 buffers in a trial).
set stronger {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx10_ASAP7_75t_L}
estimate_parasitics -global_routing
global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
  set resized 0
  with_output_to_variable text { report_check_types -max_slew -violators }
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![dict exists $stronger $master]} continue
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {[$inst isDoNotTouch]} continue
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      incr resized
    }
  }
  puts "slew repair: round $round, $resized drivers made stronger"
  if {$resized == 0} break
  estimate_parasitics -global_routing
}
# Where the strongest driver still misses, the segment is too long for any one cell: it is split by
# a buffer halfway between its driver and the pin.
for {set round 1} {$round <= 2} {incr round} {
  set split 0
  with_output_to_variable text { report_check_types -max_slew -violators }
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set from [[sta::sta_to_db_pin $driver] getAvgXY]
    set to [[sta::sta_to_db_pin $pin] getAvgXY]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([lindex $from 1] + [lindex $to 1]) / 2.0 / $dbu}]
    set y [expr {([lindex $from 2] + [lindex $to 2]) / 2.0 / $dbu}]
    insert_buffer -load_pins $pin -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name link_split_$round -net_name link_split_wire_$round
    incr split
  }
  puts "slew repair: round $round, $split segments split"
  estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
