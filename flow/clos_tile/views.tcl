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
estimate_parasitics -placement

write_timing_model -library_name clos_tile_$::env(VIEW_CORNER) -cell_name clos_tile $::env(VIEW_LIB)
