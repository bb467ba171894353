# slew repair of the link segments, shared by the global route and the ECO

set ::stronger {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx10_ASAP7_75t_L}

proc slew_violators {} {
  set pins {}
  with_output_to_variable text { report_check_types -max_slew -violators }
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    # the clock tree's own buffers are left to the tree builder's slew bound
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]]} continue
    lappend pins $pin
  }
  return $pins
}

# the buffer that drives each pin over the limit takes the next size up, $refresh after each round
proc stronger_drivers {rounds refresh} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set resized 0
    foreach pin [slew_violators] {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![dict exists $::stronger $master]} continue
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[$inst isDoNotTouch]} continue
        $inst swapMaster [[ord::get_db] findMaster [dict get $::stronger $master]]
        incr resized
      }
    }
    puts "slew repair: round $round, $resized drivers made stronger"
    if {$resized == 0} break
    eval $refresh
  }
}

# Where the strongest driver still misses, the segment is too long for any one cell: a buffer goes halfway
# between its driver and the pin.
proc split_segments {rounds refresh tag} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    set split 0
    foreach pin [slew_violators] {
      if {[get_property $pin direction] ne "input"} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} continue
      set from [[sta::sta_to_db_pin $driver] getAvgXY]
      set to [[sta::sta_to_db_pin $pin] getAvgXY]
      set x [expr {([lindex $from 1] + [lindex $to 1]) / 2.0 / $dbu}]
      set y [expr {([lindex $from 2] + [lindex $to 2]) / 2.0 / $dbu}]
      insert_buffer -load_pins $pin -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name link_split_${tag}_$round -net_name link_split_wire_${tag}_$round
      incr split
    }
    puts "slew repair: round $round, $split segments split"
    if {$split == 0} break
    eval $refresh
  }
}
