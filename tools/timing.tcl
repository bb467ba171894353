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
puts $summary "hold_failing_endpoints [sta::endpoint_violation_count min]"
set cells 0
set slvt 0
set flops 0
set scan 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
  if {[string match SDF* $name]} { incr scan }
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * $area / $rows}]]"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "flops $flops"
puts $summary "scan_flops $scan"

# logic levels and SLVT cells of a path, port buffers included
proc path_cells {path_end} {
  set levels 0
  set slvt 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DFF* $cell] || [string match SDF* $cell]} continue
    incr levels
    if {[string match *_ASAP7_75t_SL $cell]} { incr slvt }
  }
  return [list $levels $slvt]
}

proc loop_line {file name path_end} {
  lassign [path_cells $path_end] levels slvt
  puts $file [format "%s_slack_ps %.1f" $name [expr {[$path_end slack] * 1e12}]]
  puts $file "${name}_levels $levels"
  puts $file "${name}_slvt $slvt"
}

# win loop, through the middle switch from the link stages to mi_win and through the ingress from up_win
set middle [lindex [find_timing_paths -from [get_ports {mi_valid* mi_flit*}] -to [get_ports mi_win*] -sort_by_slack] 0]
set ingress [lindex [find_timing_paths -from [get_ports up_win*] -sort_by_slack] 0]
loop_line $summary win_middle $middle
loop_line $summary win_ingress $ingress
report_checks -from [get_ports {mi_valid* mi_flit*}] -to [get_ports mi_win*] -fields {fanout cap slew} -digits 1 > $out/loops.rpt
report_checks -from [get_ports up_win*] -fields {fanout cap slew} -digits 1 >> $out/loops.rpt

# the matcher's deepest path, by levels, over the worst path into each of its registers
set data [get_pins -of_objects [get_cells u_ingress.u_matcher.*] -filter "direction == input && name == D"]
set deepest ""
set most -1
foreach path_end [find_timing_paths -to $data -group_path_count [llength $data] -endpoint_path_count 1] {
  set levels [lindex [path_cells $path_end] 0]
  if {$levels > $most} {
    set most $levels
    set deepest $path_end
  }
}
loop_line $summary matcher_deepest $deepest
report_checks -to [[$deepest path] pin] -fields {fanout cap slew} -digits 1 >> $out/loops.rpt
close $summary
