set platform $::env(FLOW_HOME)/platforms/asap7
set corners {slow SS typical TT fast FF}
set corner [dict get $corners $::env(VIEW_CORNER)]

foreach vt {LVT SLVT} {
  foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_*.lib*] *FAKE*] {
    read_liberty $lib
  }
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# A routed tile gives its extracted wires and its built tree, whose insertion delay the arcs then carry.
# A placed one has neither, and its view serves only the top's first floorplan.
# The wires are those of sign-off's extraction (flow/extract.tcl).
if {$::env(VIEW_SOURCE) eq "routed"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name clos_tile_$::env(VIEW_CORNER) -cell_name clos_tile $::env(VIEW_LIB)
