set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(IR_DIR)
file mkdir $out

# typical corner, where sign-off computes power
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(IR_EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl

# the platform gives M8 and M9 no resistance, so they get the value that sign-off takes
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1
estimate_parasitics -placement

# Activity of the power virus from the simulation of the placed netlists over the workload's
# window. The simulator's SAIF names nets, not cell pins, so each net's toggle rate and duty are
# given to the pin that drives it, and the timer carries them to the loads.
proc read_net_activity {file scope} {
  set stack {}
  set activity {}
  set duration 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION (\d+)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
      lappend stack NET
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[join [lrange $stack 0 end-1] /] eq $scope
              && [regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)} $line -> name high toggles]} {
      dict set activity [string map {\\ {}} $name] [list $high $toggles]
    }
  }
  close $handle
  return [list $duration $activity]
}

lassign [read_net_activity $::env(IR_SAIF) $::env(IR_SCOPE)] duration activity
set annotated 0
set missing 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $activity $name]} {
    incr missing
    continue
  }
  lassign [dict get $activity $name] high toggles
  set density [expr {double($toggles) / $duration}]
  set duty [expr {double($high) / $duration}]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [sta::db_to_sta_pin $term]
    }
  }
  if {$driver ne ""} {
    set_power_activity -pins $driver -density $density -duty $duty
  } else {
    foreach term [$net getBTerms] {
      set_power_activity -input_ports [get_ports [$term getName]] -density $density -duty $duty
    }
  }
  incr annotated
}
report_activity_annotation > $out/annotation.rpt
report_power > $out/power.rpt

# Every cell's power times the margin. A hardened block draws its own run's power and that of
# the top's wires that its outputs drive, which its own run does not see.
set scale $::env(IR_SCALE)
set scene [sta::cmd_scene]
set cells 0.0
set blocks 0.0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[[[ord::get_db_block] findInst $name] isBlock]} {
    set watts [expr {($::env(IR_BLOCK_MW) * 1e-3 + [lindex [sta::instance_power $inst $scene] 3]) * $scale}]
    set blocks [expr {$blocks + $watts}]
  } else {
    set watts [expr {[lindex [sta::instance_power $inst $scene] 3] * $scale}]
    set cells [expr {$cells + $watts}]
  }
  set_pdnsim_inst_power -inst $name -power $watts
}

set summary [open $out/summary.txt w]
puts $summary "scale $scale"
puts $summary "activity $::env(IR_SAIF) $::env(IR_SCOPE) [format %.1f [expr {$duration / 1e3}]] ns"
puts $summary "nets_annotated $annotated"
puts $summary "nets_missing $missing"
puts $summary "cells_power_mw [format %.2f [expr {$cells * 1e3}]]"
puts $summary "blocks_power_mw [format %.2f [expr {$blocks * 1e3}]]"

set supply $::env(IR_VOLTS)
foreach net {VDD VSS} {
  set arguments [list -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt]
  if {$::env(IR_SOURCES) ne ""} {
    lappend arguments -vsrc $::env(IR_SOURCES)$net.vsrc
  } else {
    lappend arguments -source_type FULL
  }
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid {*}$arguments

  # worst drop from the voltage at each pin of the net
  set file [open $out/$net.voltage.csv]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} { set worst $drop }
  }
  close $file
  puts $summary "${net}_worst_drop_mv [format %.2f [expr {$worst * 1e3}]]"
  puts $summary "${net}_worst_drop_pct [format %.3f [expr {100.0 * $worst / $supply}]]"
}
close $summary
