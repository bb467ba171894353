read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)
if {[info exists ::env(EXPORT_NETLIST)]} {
  write_verilog $::env(EXPORT_NETLIST)
}
