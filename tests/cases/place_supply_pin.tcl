# one cell's VDD pin taken off the net
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
