set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNERS_CORNER)
set mode $::env(CORNERS_MODE)
set kit [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(CORNERS_TILE_LIB)
read_db $::env(CORNERS_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CORNERS_SDC)

# routed wires come from sign-off's extraction (flow/extract.tcl), a global route is estimated
if {$::env(CORNERS_EXTRACT)} {
  read_spef $::env(CORNERS_SPEF)
} else {
  estimate_parasitics -global_routing
}

# the port delays count from the mean arrival of this layout
read_sdc $::env(CORNERS_SDC)

set values {}
foreach {check option} {setup -max hold -min} {
  with_output_to_variable text [list report_worst_slack $option -digits 1]
  regexp {(-?[\d.]+)} $text -> worst
  with_output_to_variable text [list report_tns $option -digits 1]
  regexp {(-?[\d.]+)} $text -> total
  lappend values $worst [format %.1f [expr {$total / 1000.0}]]
}
set out [open $::env(CORNERS_FILE) w]
puts $out "$mode $corner [join $values { }]"
close $out
report_checks -path_delay max -format end -group_path_count 10 > [file rootname $::env(CORNERS_FILE)].setup.rpt
report_checks -path_delay min -format end -group_path_count 10 > [file rootname $::env(CORNERS_FILE)].hold.rpt

# clock of each tile pin, early and late, against the mean arrival at the top's registers
if {$mode eq "func"} {
  set out [open [file rootname $::env(CORNERS_FILE)].clock.txt w]
  puts $out [format "mean of the top's registers %.1f ps" [mean_clock_arrival core_clk]]
  for {set tile 0} {$tile < 8} {incr tile} {
    set pin [get_pins "gen_tile\\\[$tile\\\].u_tile/clk"]
    with_output_to_variable text [list report_arrival -digits 1 $pin]
    regexp {\(core_clk \^\) r (\S+)} $text -> arrival
    puts $out "tile $tile $arrival"
  }
  close $out
}
