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

# The mean clock latency of the registers at a range of edges at the clock pin, which the top balances
# its own registers against. The placed tile's clock is ideal, so its latency is zero.
set pins [all_registers -rise_clock core_clk -clock_pins]
set handle [open [file rootname $::env(VIEW_LIB)].latency w]
foreach slew {0 10 20 30 40 50 60 80 100} {
  set_input_transition $slew [get_ports clk]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  puts $handle [format "%d %.2f" $slew [expr {$sum / [llength $pins]}]]
}
close $handle

# A second model with sign-off's derates (the tile's set_timing_derate lines) set, its library named
# after its file. The derates enter its check arcs alone, and its delay arcs come out as in the first
# model. The top's layout reads the slow one, and the hand-off ships one for each corner.
if {[info exists ::env(VIEW_DERATED_LIB)]} {
  set handle [open [file join [file dirname [info script]] .. .. constraints clos_tile.common.sdc]]
  set derates 0
  foreach line [split [read $handle] \n] {
    if {[string match "set_timing_derate *" $line]} {
      eval $line
      incr derates
    }
  }
  close $handle
  if {$derates != 4} {
    error "views: $derates derates in the tile's constraints, 4 expected"
  }
  write_timing_model -library_name [file rootname [file tail $::env(VIEW_DERATED_LIB)]] -cell_name clos_tile $::env(VIEW_DERATED_LIB)
}
