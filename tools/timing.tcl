set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TIMING_DIR)
file mkdir $out

# slow corner
foreach vt {L SL} {
  foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_*.lib*] *FAKE*] {
    read_liberty $lib
  }
}
read_db $::env(PLACED_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_failing_paths -format tsv -slack_max 0 -file $out/failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set summary [open $out/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "setup_failing_endpoints [sta::endpoint_violation_count max]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
set cells 0
set slvt 0
set flops 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
  if {[string match SDF* $name]} { incr scan }
}
puts $summary "cells $cells"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "flops $flops"
puts $summary "scan_flops $scan"
close $summary
