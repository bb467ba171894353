set block [ord::get_db_block]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]
set notch_x [expr {$width * 3 / 4}]
set notch_y [expr {$height * 3 / 4}]
set links [llength [get_ports up_valid*]]
set columns [expr {[llength [get_ports up_flit*]] / $links}]
set ports [llength [get_ports cl_valid*]]
set column_width [expr {double($width) / $columns}]
set dbu [$block getDbUnitsPerMicron]

# every other track of each layer strictly between two points of an edge, in order along it
proc edge_slots {layers from to} {
  set block [ord::get_db_block]
  set slots {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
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

# pins spread evenly over the slots, each reaching 0.144 um into the tile from the edge
proc place_along {pins slots edge inward} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {double([llength $slots]) / [llength $pins]}]
  if {$step < 1} {
    error "[llength $pins] pins for [llength $slots] places from [lindex $pins 0]"
  }
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] track name
    set layer [[ord::get_db_tech] findLayer $name]
    set across [expr {double([$layer getWidth]) / $dbu}]
    set depth [expr {($edge + $inward * 72.0) / $dbu}]
    if {[$layer getDirection] eq "VERTICAL"} {
      place_pin -pin_name $pin -layer $name -location [list [expr {double($track) / $dbu}] $depth] -pin_size [list $across 0.144]
    } else {
      place_pin -pin_name $pin -layer $name -location [list $depth [expr {double($track) / $dbu}]] -pin_size [list 0.144 $across]
    }
    incr index
  }
}

# A pin that touches the notch's inner corner has no access for the router, so the floor pins keep
# 0.1 um clear of the wall.
set widest [expr {max([[[ord::get_db_tech] findLayer M3] getWidth], [[[ord::get_db_tech] findLayer M5] getWidth])}]
set corner_clear [expr {$notch_x + round(0.1 * $dbu) + $widest / 2}]

# The same clearance holds at the tile's left and right sides and at the top of the notch wall, where the
# router's way into a pin on the last track reached past the die's edge or too near the notch.
set side_clear [expr {round(0.1 * $dbu) + $widest / 2}]

# link pins, one column for each flit bit, ordered by bit along the spine edge and the notch floor
for {set bit 0} {$bit < $columns} {incr bit} {
  set pins {}
  foreach bus {up_flit mi_flit mo_flit eg_flit} {
    for {set link 0} {$link < $links} {incr link} {
      lappend pins "$bus\[[expr {$link * $columns + $bit}]\]"
    }
  }
  set from [expr {max(round($bit * $column_width), $side_clear)}]
  set to [expr {min(round(($bit + 1) * $column_width), $width - $side_clear)}]
  if {$from < $notch_x} {
    place_along $pins [edge_slots {M3 M5} $from [expr {min($to, $notch_x - $side_clear)}]] $height -1
  } else {
    place_along $pins [edge_slots {M3 M5} [expr {max($from, $corner_clear)}] $to] $notch_y -1
  }
}

# cluster and slice pins in the same columns on the outer edge, their controls beside the header bits
set controls {}
for {set port 0} {$port < $ports} {incr port} {
  lappend controls "cl_valid\[$port\]" "cl_ready\[$port\]" "sl_valid\[$port\]"
}
for {set bit 0} {$bit < $columns} {incr bit} {
  set pins {}
  for {set port 0} {$port < $ports} {incr port} {
    lappend pins "cl_flit\[[expr {$port * $columns + $bit}]\]" "sl_flit\[[expr {$port * $columns + $bit}]\]"
  }
  set control [expr {$bit - ($columns - 16)}]
  if {$control >= 0 && $control < [llength $controls]} {
    lappend pins [lindex $controls $control]
  }
  set from [expr {max(round($bit * $column_width), $side_clear)}]
  set to [expr {min(round(($bit + 1) * $column_width), $width - $side_clear)}]
  place_along $pins [edge_slots {M3 M5} $from $to] 0 1
}

# link controls, clock, reset and scan on the notch side, the clock near its middle
# M4 alone, because the mirrored tiles of the upper row can put only one horizontal layer on the top's tracks
set pins {}
foreach bus {up_valid up_win up_avail mi_valid mi_win clk rst_n mo_valid mo_avail mo_credit eg_valid eg_credit tile_id scan_en test_mode scan_in scan_out} {
  lappend pins {*}[lsort -dictionary [lmap port [get_ports $bus*] { get_full_name $port }]]
}
place_along [lreverse $pins] [edge_slots {M4} [expr {$notch_y + 500}] [expr {$height - 1000}]] $notch_x -1

# nothing left to the pin placer
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    error "port [$term getName] has no place on the tile edge"
  }
}
