# Hold cells behind each bit of one input bus of a tile database, and the bit's worst hold path at the
# fast corner (or PORT_HOLDS_CORNER, FF or SS) with placement parasitics and the propagated tree: one line a bit.
#   PORT_HOLDS_ODB  a tile database (a stage of the flow)
#   PORT_HOLDS_SDC  the tile's run-time constraints
#   PORT_HOLDS_BUS  the bus, e.g. eg_flit
#   PORT_HOLDS_OUT  the table written
#   PORT_HOLDS_CORNER  FF (default) or SS
# Columns: port, hold cells on the strings behind the port (hold* and entry_hold*, through the port's
# input buffer), sinks after the strings, the nearest sink's Manhattan distance from the port pin (um),
# the worst hold slack, the arrival at the port (input delay on the reference), the data arrival at the
# endpoint, the capture clock's delay and the delay of the hold cells on
# that path (ps), and the path's endpoint. The slack less the hold cells' delay is an estimate only: the
# strings also load the nets around them.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(PORT_HOLDS_CORNER)] ? $::env(PORT_HOLDS_CORNER) : "FF"}]
if {$corner ni {FF SS}} { error "PORT_HOLDS_CORNER $corner: FF or SS" }
foreach vt {L SL} {
  foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_*.lib*] *FAKE*] {
    read_liberty $lib
  }
}
read_db $::env(PORT_HOLDS_ODB)
set ::clock_tree_built 1
read_sdc $::env(PORT_HOLDS_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

proc is_hold {name} { expr {[string match "hold*" $name] || [string match "entry_hold*" $name]} }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bus $::env(PORT_HOLDS_BUS)
set out [open $::env(PORT_HOLDS_OUT) w]
puts $out "port\tholds\tsinks\tnearest_um\tslack_ps\tport_arrival_ps\tarrival_ps\tcapture_clock_ps\thold_cell_delay_ps\tendpoint"
set bits 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set port [$bterm getName]
  if {![string match "${bus}\\\[*" $port]} { continue }
  incr bits
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set holds 0
  set dists {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[is_hold $name] || [string match "input*" $name]} {
        if {[is_hold $name]} { incr holds }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
        }
      } else {
        set loc [$inst getLocation]
        lappend dists [expr {(abs([lindex $loc 0] - $px) + abs([lindex $loc 1] - $py)) / double($dbu)}]
      }
    }
  }
  if {![llength $dists]} { error "$port: no sink behind the port" }
  set ends [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
  if {![llength $ends]} { error "$port: no hold path from the port" }
  set end [lindex $ends 0]
  set pins [lreverse [[$end path] pins]]
  set cells 0.0
  set previous 0.0
  foreach pin $pins {
    set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    if {[is_hold [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
    }
    set previous $arrival
  }
  puts $out [join [list $port $holds [llength $dists] [format %.1f [tcl::mathfunc::min {*}$dists]] \
    [format %.1f [expr {[$end slack] * 1e12}]] [format %.1f [get_property [lindex $pins 0] arrival_min_rise]] [format %.1f [expr {[$end data_arrival_time] * 1e12}]] \
    [format %.1f [expr {[$end target_clk_delay] * 1e12}]] [format %.1f $cells] [get_full_name [lindex $pins end]]] "\t"]
}
close $out
if {!$bits} { error "no port of bus $bus" }
puts "port_holds: $bits bits of $bus written to $::env(PORT_HOLDS_OUT)"
