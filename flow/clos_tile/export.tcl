read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)

# the equivalence check compares mode func, where the stitched scan outputs are not outputs of the design
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIVALENCE_NETLIST)
