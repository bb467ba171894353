set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set kit [dict get {slow SS fast FF} $corner]
set out $::env(FLAT_FILE)

# sequential cells from the copies without the ICG arc condition (TIMING_LIBS)
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_nldm_2*.lib*] {
    if {[string match *_SEQ_* $lib]} {
      set lib $::env(TIMING_LIBS)/[file tail $lib]
    }
    read_liberty $lib
  }
}

# both levels as netlists, each tile copy linked to the tile's routed netlist
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design clos_top
set tiles [get_cells -quiet -filter "ref_name == clos_tile" *]
if {![llength $tiles]} {
  error "no instance of clos_tile in $::env(FLAT_TOP_NETLIST)"
}

# parasitics of the top and of each tile copy
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
# A driver without parasitics counts only where its net has a load: unread ports and unused outputs have no wire.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $text -> count names partial]} {
  error "parasitic annotation not reported: [string range $text 0 200]"
}
set loaded 0
set unloaded 0
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    incr loaded
  } else {
    incr unloaded
  }
}
if {$loaded + $unloaded != $count} {
  error "$count unannotated drivers reported, [expr {$loaded + $unloaded}] read"
}

# the port delays count from the mean arrival of the flat layout
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

set file [open $out.txt w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "tiles [llength $tiles]"
puts $file "unannotated_loaded $loaded"
puts $file "unannotated_unloaded $unloaded"
puts $file "partially_annotated $partial"
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $file [format "%s_wns_ps %.1f" $check $worst]
  puts $file [format "%s_tns_ns %.3f" $check [expr {$total / 1000.0}]]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    puts $file "${check}_path none"
  } else {
    puts $file [format "%s_path %.1f %s %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $file
# The worst hold path through each class of tile inputs, over all copies: the boundary that each level's
# hold repair shares.
set file [open $out.boundary.txt w]
foreach class {cl_valid cl_flit mi_valid mi_flit up_win up_avail eg_valid eg_flit mo_credit rst_n scan_in} {
  set pins [get_pins -quiet "gen_tile*/$class*"]
  if {![llength $pins]} {
    error "no tile input $class"
  }
  set path [lindex [find_timing_paths -path_delay min -through $pins -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    puts $file "boundary $class none"
  } else {
    puts $file [format "boundary %s %.1f %s %s" $class [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $file
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out.setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out.hold.rpt

# Arrival of core_clk at every register clock pin of both levels, midway between early and late, as the
# port delays take it. Registers on the falling edge are only counted.
if {$mode eq "func"} {
  set file [open $out.clock.txt w]
  puts $file "falling [llength [all_registers -fall_clock core_clk -clock_pins]]"
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set level [expr {[string match gen_tile* [get_full_name $pin]] ? "tile" : "top"}]
    puts $file [format "%s %.2f %.2f %s" $level $early $late [get_full_name $pin]]
  }
  close $file
}
