set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]

# every other track of the layers strictly between two places on one edge, in order along it
proc edge_slots {layers from to} {
  set slots {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set index 0
    foreach track $tracks {
      if {$track <= $from || $track >= $to} continue
      if {$index % 2 == 0} {
        lappend slots [list $track $name]
      }
      incr index
    }
  }
  return [lsort -integer -index 0 $slots]
}

# one pin on an edge, 0.144 um deep, at a place along it in database units
proc edge_pin {port name along side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [[$block getDieArea] xMax]
  set die_height [[$block getDieArea] yMax]
  set layer [[ord::get_db_tech] findLayer $name]
  set across [expr {double([$layer getWidth]) / $dbu}]
  set along [expr {double($along) / $dbu}]
  switch $side {
    bottom { place_pin -pin_name $port -layer $name -location [list $along 0.072] -pin_size [list $across 0.144] }
    top { place_pin -pin_name $port -layer $name -location [list $along [expr {double($die_height) / $dbu - 0.072}]] -pin_size [list $across 0.144] }
    left { place_pin -pin_name $port -layer $name -location [list 0.072 $along] -pin_size [list 0.144 $across] }
    right { place_pin -pin_name $port -layer $name -location [list [expr {double($die_width) / $dbu - 0.072}] $along] -pin_size [list 0.144 $across] }
  }
}

# ports spread evenly over slots
proc spread_pins {ports slots side} {
  set step [expr {double([llength $slots]) / [llength $ports]}]
  if {$step < 1} {
    error "[llength $ports] ports for [llength $slots] places from [lindex $ports 0]"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] along name
    edge_pin $port $name $along $side
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

# cluster and slice ports straight across from their tile pins, on the same layer
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clos_tile"} continue
  regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile
  dict set tiles $tile $inst
}
set widths [dict create]
foreach mterm [[[ord::get_db] findMaster clos_tile] getMTerms] {
  if {[regexp {^(cl_\w+|sl_\w+)\[\d+\]$} [$mterm getName] -> bus]} {
    dict incr widths $bus
  }
}
dict for {tile inst} $tiles {
  set side [expr {[$inst getOrient] eq "R0" ? "bottom" : "top"}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(cl_\w+|sl_\w+)\[(\d+)\]$} [[$iterm getMTerm] getName] -> bus bit]} continue
    set port "$bus\[[expr {$tile * [dict get $widths $bus] + $bit}]\]"
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set box [$iterm getBBox]
    edge_pin $port [[$shape getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] $side
  }
}

# scan chains of each tile in the channel to its right, on the same edge
set channel [expr {round($::env(TILE_CHANNEL) * $dbu)}]
dict for {tile inst} $tiles {
  set side [expr {[$inst getOrient] eq "R0" ? "bottom" : "top"}]
  set right [[$inst getBBox] xMax]
  set ports {}
  for {set chain [expr {$tile * 16}]} {$chain < ($tile + 1) * 16} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  spread_pins $ports [edge_slots {M3 M5} [expr {$right + 500}] [expr {min($right + $channel, $die_width) - 500}]] $side
}

# clock and reset at the middle of the lower edge, the test controls at the middle of the upper edge
set middle [expr {$die_width / 2}]
spread_pins {clk rst_n} [edge_slots {M5} [expr {$middle - 1000}] [expr {$middle + 1000}]] bottom
spread_pins {scan_en test_mode} [edge_slots {M5} [expr {$middle - 1000}] [expr {$middle + 1000}]] top

# register block on the left end of the spine, the top's own chains on the right end
set spine_middle [expr {$die_height / 2}]
set apb [port_names {pclk presetn apb_*}]
spread_pins $apb [edge_slots {M4 M6} [expr {$spine_middle - 30000}] [expr {$spine_middle + 30000}]] left
set chains {}
for {set chain 128} {$chain < 141} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $chains [edge_slots {M4 M6} [expr {$spine_middle - 20000}] [expr {$spine_middle + 20000}]] right

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0} {
    error "port [$term getName] has no place on the die edge"
  }
}
