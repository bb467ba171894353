lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count 4

# slow corner, LVT as the base and SLVT for the late paths
foreach vt {L SL} {
  read_liberty {*}[lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_*.lib*] *FAKE*]
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
flow_source $platform/setRC.tcl

# the scan swap after the floorplan knows only DFFHQN, so every flop without an SDFH twin is barred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$top eq "clos_top"} {
  read_rtl -top $top -blackbox clos_tile {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# port budgets count from the mean arrival at the registers, so the estimate must not add a tree ahead of them
set_clock_latency 0 [all_clocks]

# instantiated clock gates stay, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# counts by kind and threshold voltage
set counts [dict create cells 0 flops 0 clock_gates 0 area 0.0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} continue
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[string match DFF* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  switch -glob $name {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set file [open $out/counts.txt w]
dict for {key value} $counts { puts $file "$key $value" }
close $file
