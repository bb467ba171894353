set platform $::env(FLOW_HOME)/platforms/asap7
set corners {slow SS typical TT fast FF}
set corner [dict get $corners $::env(VIEW_CORNER)]

# the kit's cells and the tile's view of this corner alone
foreach vt {LVT SLVT} {
  foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_*.lib*] *FAKE*] {
    read_liberty $lib
  }
}
read_liberty $::env(VIEW_TILE_LIB)
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# the wires of sign-off's extraction (flow/extract.tcl)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name clos_top_$::env(VIEW_CORNER) -cell_name clos_top $::env(VIEW_LIB)

# The model for the hand-off, with sign-off's derates (the top's set_timing_derate lines) set on top of
# the tile's in its own model, its library named after its file. The derates enter the check arcs alone.
set handle [open [file join [file dirname [info script]] .. .. constraints clos_top.common.sdc]]
set derates 0
foreach line [split [read $handle] \n] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
    incr derates
  }
}
close $handle
if {$derates != 4} {
  error "views: $derates derates in the top's constraints, 4 expected"
}
write_timing_model -library_name [file rootname [file tail $::env(VIEW_DERATED_LIB)]] -cell_name clos_top $::env(VIEW_DERATED_LIB)
