# The tree builder still puts a buffer under each link gate and clocks the gate that much earlier. The
# buffers go, each gate drives its registers itself, and the gate's clock pin is delayed until its
# registers meet the mean of the top's other registers again. The enable from the far tile then
# loses only the gate's own delay.
proc link_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_link.u_flit_gate* [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

set removed 0
foreach gate [link_gates] {
  set gated [[$gate findITerm GCLK] getNet]
  set nets [list $gated]
  set sinks {}
  set buffers {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  foreach sink $sinks {
    if {[$sink getNet] ne $gated} {
      $sink disconnect
      $sink connect $gated
    }
  }
}
estimate_parasitics -placement
puts "gate trees: $removed buffers under the link gates removed"

proc register_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [pin_arrival [get_pins $name]]}]
  }
  return [expr {$sum / [llength $names]}]
}

# the APB registers run on their own clock
set others {}
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} continue
  if {[string match *u_link.out_flit* [$inst getName]] || [string match u_apb* [$inst getName]]} continue
  lappend others "[sta::get_full_name [sta::db_to_sta_inst $inst]]/CLK"
}
set target [register_arrival $others]
puts [format "gate trees: the top's other registers at %.1f ps" $target]

proc gate_registers {gate} {
  set names {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend names "[sta::get_full_name [sta::db_to_sta_inst [$iterm getInst]]]/[[$iterm getMTerm] getName]"
  }
  return $names
}

set delayed 0
for {set round 1} {$round <= 4} {incr round} {
  set early {}
  foreach gate [link_gates] {
    if {[register_arrival [gate_registers $gate]] < $target - $::tolerance} {
      lappend early $gate
    }
  }
  if {[llength $early] == 0} break
  foreach gate $early {
    set buffer [delay_pins [list [$gate findITerm CLK]] clk_gate_lag_[incr delayed]]
  }
  estimate_parasitics -placement
}
set offsets [lmap gate [link_gates] { expr {[register_arrival [gate_registers $gate]] - $target} }]
puts [format "gate trees: %d delay buffers ahead of the gates, registers from %.1f to %.1f ps of the others" \
  $delayed [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
