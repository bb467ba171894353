# ECO on the routed top: the timing and slew repairs run again on extracted wires, at both corners, and
# only the nets that they touch are routed again. The route before it is kept as 5_2_route_drt.odb.
set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
source [file join [file dirname [info script]] .. cut_resistance.tcl]
source [file join [file dirname [info script]] slew_repair.tcl]

# The wires are extracted as sign-off extracts them (flow/extract.tcl), in OpenROAD from the DEF, since
# the router's own extraction reads the long link segments 25 to 40 ps faster (record
# flow-correlation). Both corners take the one extraction, as in sign-off.
proc read_extraction {name} {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  set lefs [list $::env(TECH_LEF) {*}[lsort [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef]] $::env(TILE_LEF)]
  set lefs [lsearch -all -inline -not $lefs *SRAM*]
  exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    $::env(EXTRACT_EXE) -threads $::env(NUM_CORES) -exit [file join [file dirname [info script]] .. extract.tcl] \
    > $::env(LOG_DIR)/$name.extract.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extraction 5_2_route_drt

# the port delays count from the mean arrival on the extracted tree, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [llength [slew_violators]] pins over the slew limit"

# Each cell's master and place and each net's pins are noted before a round's repairs. Afterwards the
# wires of nets whose pins changed or moved go, so that the router draws them again. The router keeps
# every other wire.
proc note_layout {} {
  set ::eco_cells [dict create]
  foreach inst [$::block getInsts] {
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::eco_nets [dict create]
  foreach net [$::block getNets] {
    dict set ::eco_nets [$net getName] [llength [$net getITerms]]
  }
}

proc route_changed {} {
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] != [llength [$net getITerms]]} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
}
set ::block $block

# Only the ends that miss are repaired, so the link chains are open to it as well. A repair of the
# design rules here changed 64,000 nets and left the router with 570 violations, so slew is repaired
# at the pins over the limit alone. Setup repair moves no cells and places nothing again.
note_layout
global_route -start_incremental

# Setup is repaired first, on the extracted wires alone: after the edits below the repair timed their
# new nets on estimates, ended worse in full and was taken back.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again

# The trunk and the drops were balanced on the placement's estimate, and on the extracted trunk the
# tiles' clock pins stood up to 47 ps apart. Each tile that is early against the latest by more than
# half a step gets buffers ahead of its drop, a step being one buffer's delay there. Aiming the tiles
# at the top's mean as well put a buffer on half of them and widened their spread in flat timing.
proc tile_clock_arrival {inst} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [sta::db_to_sta_pin [$inst findITerm clk]]]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "eco: no arrival of core_clk at [$inst getName]/clk"
  }
  return [expr {($early + $late) / 2}]
}

# insertion of the tile's view at the slow corner, the mean of its early and late tree paths
proc view_latency {} {
  set handle [open [lsearch -inline $::env(SLOW_LIB_FILES) *clos_tile*]]
  set text [read $handle]
  close $handle
  set at [string first {pin("clk")} $text]
  set sum 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set start [string first cell_rise $text [string first "timing_type : $type" $text $at]]
    if {![regexp {values\s*\(\s*"\s*([-0-9.eE]+)} [string range $text $start [expr {$start + 200}]] -> value]} {
      error "eco: no $type in the tile's slow view"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2}]
}
set tile_insts [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] clos_tile]
set tile_insts [lmap pair $tile_insts { lindex $pair 0 }]
set arrivals [dict create]
foreach inst $tile_insts {
  dict set arrivals $inst [tile_clock_arrival $inst]
}
set top_mean [mean_clock_arrival core_clk slow]
set latency [view_latency]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "eco: top's registers at %.1f ps, view latency %.1f ps, tile pins aimed at %.1f ps" $top_mean $latency $latest]
set step $::env(ECO_CLOCK_STEP)
set lag_master [[ord::get_db] findMaster $::env(CLOCK_DROP_DELAY_CELL)]
set lags 0
dict for {inst arrival} $arrivals {
  set count [expr {int(floor(($latest - $arrival) / $step + 0.5))}]
  puts [format "eco: %s clock pin %.1f ps, latest %.1f ps, %d buffers" [$inst getName] $arrival $latest $count]
  set drop [[[$inst findITerm clk] getNet] getFirstOutput]
  set drop [$drop getInst]
  set held [$drop isDoNotTouch]
  $drop setDoNotTouch false
  for {set index 0} {$index < $count} {incr index} {
    set input [$drop findITerm A]
    set net [$input getNet]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch false
    set buffer [odb::dbInst_create $block $lag_master "clk_eco_lag_[incr lags]"]
    set output [odb::dbNet_create $block "clk_eco_lag_${lags}_net"]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $net setDoNotTouch $net_held
    lassign [$drop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $output setDoNotTouch true
    $buffer setDoNotTouch true
  }
  $drop setDoNotTouch $held
}
global_connect

stronger_drivers 3 {}
split_segments 1 {} eco
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 6
detailed_placement
check_placement
route_changed
read_extraction 5_2_route_eco
puts "eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [llength [slew_violators]] pins over the slew limit"

# A rerouted segment can detour anew, and the first round's repairs meet on estimates for the wires
# that they add. Up to three more rounds repair slew and setup again on each new extraction.
for {set round 2} {$round <= 4 && ([llength [slew_violators]] > 0 || [sta::worst_slack_cmd max] < 0)} {incr round} {
  note_layout
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
  stronger_drivers 2 {}
  split_segments 1 {} eco_$round
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1
  detailed_placement
  check_placement
  route_changed
  read_extraction 5_2_route_eco
  puts "eco: after round $round"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "eco: [llength [slew_violators]] pins over the slew limit"
}
