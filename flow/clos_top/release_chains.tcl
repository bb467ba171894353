# the link chains are free again for the clock tree and the timing repairs
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch false
    incr released
  }
}
puts "link chains: $released nets released"
