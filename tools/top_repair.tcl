# The link chains (drivers, repeaters and their wires) are held during the setup repair, so that it
# leaves them as they are spaced: repaired freely, they took 12,000 more buffers and the global route
# overflowed by 12,857 tracks. Everything else is repaired in full. Hold repair is capped at 4% of the
# cells and only warns when it reaches the cap.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match link_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch true
    lappend held $inst
    set net [[$inst findITerm Y] getNet]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch true
      lappend held $net
    }
  }
}
repair_timing_helper -setup
foreach object $held {
  $object setDoNotTouch false
}
repair_timing_helper -hold -max_buffer_percent 4 -warn_on_max_buffer_count
