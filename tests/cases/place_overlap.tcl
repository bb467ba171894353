# the first flop moved onto the second, in its orientation, so that only the overlap is wrong
set block [ord::get_db_block]
set moved {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
  if {[llength $moved] == 2} break
}
[lindex $moved 0] setOrient [[lindex $moved 1] getOrient]
[lindex $moved 0] setLocation {*}[[lindex $moved 1] getLocation]
