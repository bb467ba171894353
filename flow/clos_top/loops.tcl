set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(LOOPS_DIR)
file mkdir $out

# slow corner, global-route parasitics
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(LOOPS_TILE_LIB)
read_db $::env(LOOPS_ODB)
read_sdc $::env(LOOPS_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Up to global route the flow repairs slew only. A setup repair shows what the wires allow with
# repeaters sized for speed.
if {[info exists ::env(LOOPS_REPAIR)] && $::env(LOOPS_REPAIR)} {
  repair_timing -setup -skip_pin_swap
}

proc tile_pin {tile pin} {
  return [get_pins "gen_tile\\\[$tile\\\].u_tile/$pin"]
}

# arrival at each end of the top's part of one path, and the nets between them
proc top_part {from to} {
  set file [file join $::out path.txt]
  report_checks -through $from -through $to -path_delay max -format full -fields {net} -digits 1 > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set start ""
  set nets {}
  set slack ""
  foreach line $lines {
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  foreach line $lines {
    if {[regexp {^\s*(\S+) \(net\)} $line -> net] && $start ne ""} {
      lappend nets $net
    }
    if {![regexp {^\s*-?[\d.]+\s+(-?[\d.]+) [\^v] (\S+) } $line -> time pin]} continue
    if {$pin eq [get_full_name $from]} {
      set start $time
    } elseif {$pin eq [get_full_name $to] && $start ne ""} {
      return [list [expr {$time - $start}] $nets $slack]
    }
  }
  return {}
}

proc wire_length {nets} {
  set file [file join $::out length.txt]
  report_wire_length -net [get_nets $nets] -global_route -file $file
  set handle [open $file]
  set total 0.0
  gets $handle
  while {[gets $handle line] >= 0} {
    set total [expr {$total + [lindex $line 2]}]
  }
  close $handle
  return $total
}

set tiles 8
set flit [expr {[llength [get_pins "gen_tile\\\[0\\\].u_tile/mi_flit*"]] / $tiles}]
set summary [open $out/loops.txt w]
puts $summary "loop segment worst_delay_ps pair routed_um pins_apart_um longest_pins_apart_um"
proc pins_apart {from to} {
  set a [[sta::sta_to_db_pin $from] getAvgXY]
  set b [[sta::sta_to_db_pin $to] getAvgXY]
  return [expr {(abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])) / 1000.0}]
}
proc record {loop segment pairs} {
  set worst {0 "" 0 0}
  set longest 0.0
  foreach {label from to} $pairs {
    set longest [expr {max($longest, [pins_apart $from $to])}]
    set part [top_part $from $to]
    if {$part eq ""} continue
    lassign $part delay nets slack
    if {$delay > [lindex $worst 0]} {
      set worst [list $delay $label [wire_length $nets] [pins_apart $from $to]]
    }
  }
  lassign $worst delay label length apart
  puts $::summary [format "%s %s %.0f %s %.0f %.0f %.0f" $loop $segment $delay $label $length $apart $longest]
  flush $::summary
}

# the highest flit bit of each link, whose column lies under the notch
set bit [expr {$flit - 1}]
foreach {loop segment} {win link_to_middle win middle_to_ingress dispatch ingress_to_link availability broadcast egress middle_to_egress credit egress_to_middle} {
  set pairs {}
  for {set a 0} {$a < $tiles} {incr a} {
    for {set b 0} {$b < $tiles} {incr b} {
      switch $segment {
        link_to_middle {
          set from [get_pins "gen_ingress\\\[$a\\\].gen_middle\\\[$b\\\].u_link.out_flit\\\[$bit\\\]*/QN"]
          set to [tile_pin $b "mi_flit\[[expr {$a * $flit + $bit}]\]"]
        }
        middle_to_ingress {
          set from [tile_pin $b "mi_win\[$a\]"]
          set to [tile_pin $a "up_win\[$b\]"]
        }
        ingress_to_link {
          set from [tile_pin $a "up_flit\[[expr {$b * $flit + $bit}]\]"]
          set to [get_pins "gen_ingress\\\[$a\\\].gen_middle\\\[$b\\\].u_link.out_flit\\\[$bit\\\]*/D"]
        }
        broadcast {
          set from [tile_pin $b "mo_avail\[$a\]"]
          set to [tile_pin $a "up_avail\[[expr {$b * $tiles + $a}]\]"]
        }
        middle_to_egress {
          set from [tile_pin $b "mo_flit\[[expr {$a * $flit + $bit}]\]"]
          set to [tile_pin $a "eg_flit\[[expr {$b * $flit + $bit}]\]"]
        }
        egress_to_middle {
          set from [tile_pin $a "eg_credit\[$b\]"]
          set to [tile_pin $b "mo_credit\[$a\]"]
        }
      }
      lappend pairs "$a-$b" $from $to
    }
  }
  record $loop $segment $pairs
}
close $summary

# the worst setup paths of the whole top, with the tiles as their views
report_worst_slack -max -digits 1 > $out/worst.rpt
report_tns -digits 1 >> $out/worst.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $out/worst.rpt
report_checks -path_delay max -fields {slew cap net} -digits 1 >> $out/worst.rpt
