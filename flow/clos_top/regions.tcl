set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The link stages that feed middle switch m stand in a band of the spine along tile m, each flit
# bit over that bit's column in the tile, so that the tile's bit slicing goes on into the spine.
# The middle of the spine stays free for repeaters, clock buffers and the top's own logic.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clos_tile"} continue
  regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile
  dict set tiles $tile $inst
}
set spine_low [[[dict get $tiles 0] getBBox] yMax]
set spine_high [[[dict get $tiles 4] getBBox] yMin]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set depth [expr {round($::env(LINK_REGION_DEPTH) * $dbu)}]
set half_channel [expr {round($::env(TILE_CHANNEL) * $dbu / 2)}]

# flit bits in groups of ten
set links 0
set flit_bits 0
foreach mterm [[[ord::get_db] findMaster clos_tile] getMTerms] {
  if {[string match {mi_valid\[*} [$mterm getName]]} { incr links }
  if {[string match {mi_flit\[*} [$mterm getName]]} { incr flit_bits }
}
set flit_bits [expr {$flit_bits / $links}]
set bits_per_group 10
set groups [expr {$flit_bits / $bits_per_group}]

set link_groups {}
set control_groups {}
dict for {tile inst} $tiles {
  set box [$inst getBBox]
  set starts {}
  for {set group 0} {$group < $groups} {incr group} {
    set start [$box xMax]
    for {set bit [expr {$group * $bits_per_group}]} {$bit < ($group + 1) * $bits_per_group} {incr bit} {
      for {set link 0} {$link < $links} {incr link} {
        set pin [[$inst findITerm "mi_flit\[[expr {$link * $flit_bits + $bit}]\]"] getBBox]
        set start [expr {min($start, [$pin xMin])}]
      }
    }
    lappend starts $start
  }
  lset starts 0 [expr {max([$box xMin] - $half_channel, [$core xMin])}]
  lappend starts [expr {min([$box xMax] + $half_channel, [$core xMax])}]
  set valid_x [[[$inst findITerm "mi_valid\[0\]"] getBBox] xMin]

  for {set group 0} {$group < $groups} {incr group} {
    set left [lindex $starts $group]
    set right [lindex $starts [expr {$group + 1}]]
    set region [odb::dbRegion_create $block "link_region_${tile}_$group"]
    if {$tile < 4} {
      odb::dbBox_create $region $left $spine_low $right [expr {$spine_low + $depth}]
    } else {
      odb::dbBox_create $region $left [expr {$spine_high - $depth}] $right $spine_high
    }

    # the valid flop, clock gate and reset copy join the group over the mi_valid pins
    set control [expr {$left <= $valid_x && $valid_x < $right}]
    set group_object [odb::dbGroup_create $region "link_group_${tile}_$group"]
    dict set link_groups $tile $group $group_object
    if {$control} {
      dict set control_groups $tile $group_object
    }
    set members 0
    foreach cell [$block getInsts] {
      set name [$cell getName]
      if {[regexp {^gen_ingress\\?\[\d+\\?\]\.gen_middle\\?\[(\d+)\\?\]\.u_link\.out_flit\\?\[(\d+)\\?\]} $name -> middle bit]} {
        set take [expr {$middle == $tile && $bit / $bits_per_group == $group}]
      } elseif {[regexp {^gen_ingress\\?\[\d+\\?\]\.gen_middle\\?\[(\d+)\\?\]\.} $name -> middle]
                || [regexp {^gen_middle_reset\\?\[(\d+)\\?\]\.} $name -> middle]} {
        set take [expr {$middle == $tile && $control}]
      } else {
        set take 0
      }
      if {!$take} continue
      $group_object addInst $cell
      incr members

      # the inverter or buffer that a flop drives goes with it
      foreach term [$cell getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
          set follower [$load getInst]
          if {[$follower isBlock] || [$follower getGroup] ne "NULL" || ![regexp {^(INV|BUF)} [[$follower getMaster] getName]]} continue
          $group_object addInst $follower
          incr members
        }
      }
    }
    puts "link region $tile $group: $members cells"
  }
}

source [file join [file dirname [info script]] repeaters.tcl]

# clock root at the centre of the spine, on a site of the row there
set centre_x [expr {[[$block getDieArea] xMax] / 2}]
set root [insert_buffer -net clk -buffer_cell BUFx24_ASAP7_75t_SL -buffer_name clk_root -net_name clk_spine]
set root [$block findInst [get_full_name $root]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $spine_middle && $spine_middle < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
    set site [[$row getSite] getWidth]
    $root setOrient [$row getOrient]
    $root setLocation [expr {[$box xMin] + ($centre_x - [$box xMin]) / $site * $site}] [$box yMin]
    $root setPlacementStatus FIRM
  }
}

# every flop becomes a scan flop before placement
source [file join [file dirname [info script]] scan_swap.tcl]
