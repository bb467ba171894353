# ECO on the routed top: the timing and slew repairs run again on extracted wires, at both corners, and
# only the nets that they touch are routed again. The route before it is kept as 5_2_route_drt.odb.
set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
source [file join [file dirname [info script]] .. cut_resistance.tcl]
source [file join [file dirname [info script]] slew_repair.tcl]
source [file join [file dirname [info script]] clock_align.tcl]
source [file join [file dirname [info script]] hold_trim.tcl]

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
# tiles' clock pins stood up to 47 ps apart, with the top's registers 17 ps ahead of the tiles' on
# average. The tiles and the top's tree are brought to one mean arrival, and the hold buffers that the
# new arrivals leave idle are taken out. The port delays follow the new mean.
align_clocks 1 $::env(ECO_ALIGN_TOLERANCE)
read_sdc $::env(TOP_FLOW_SDC)
global_connect

stronger_drivers 3 {}
split_segments 1 {} eco

# Where clock buffers were added, hold waits for the next round's extraction: on their unextracted nets
# the tiles behind them read late, and the repair put hold buffers and delay cells on the cluster inputs
# that the extracted clock did not need.
if {$::align_added == 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 6
}
detailed_placement
check_placement
route_changed
read_extraction 5_2_route_eco
puts "eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [llength [slew_violators]] pins over the slew limit"

# A rerouted segment can detour anew, and the first round's repairs and clock buffers meet on estimates
# for the wires that they add. Up to three more rounds align the clocks and repair slew, setup and hold
# again on each new extraction, while any of them is short, setup by the margin that the repair aims at.
# Stopped at a worst slack of 0 instead, the ECO left 14 ps on the views where it aimed at 25, and flat
# timing missed by 9.9 ps (record hold-once).
proc more_rounds {} {
  align_clocks 0 $::env(ECO_ALIGN_TOLERANCE) 0
  return [expr {$::align_changes > 0 || [llength [slew_violators]] > 0
    || [sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN)
    || [sta::worst_slack_cmd min] < 0}]
}
for {set round 2} {$round <= 4 && [more_rounds]} {incr round} {
  note_layout
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
  align_clocks 0 $::env(ECO_ALIGN_TOLERANCE)
  read_sdc $::env(TOP_FLOW_SDC)
  stronger_drivers 2 {}
  split_segments 1 {} eco_$round
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 6
  detailed_placement
  check_placement
  route_changed
  read_extraction 5_2_route_eco
  puts "eco: after round $round"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "eco: [llength [slew_violators]] pins over the slew limit"
}

# Last, on the final extraction and with no hold repair after it, the hold cells that the repairs left
# beyond the margin give their delay back to setup.
note_layout
global_route -start_incremental
if {[trim_hold_buffers $::env(ECO_TRIM_MARGIN) $::env(ECO_TRIM_WINDOW)] > 0} {
  detailed_placement
  check_placement
}
route_changed
read_extraction 5_2_route_eco
puts "eco: after the hold trim"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [llength [slew_violators]] pins over the slew limit"
