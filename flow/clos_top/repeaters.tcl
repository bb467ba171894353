# The links between tiles are repeated here, before global placement, and the repeaters are set
# at even steps along their wires after it (space_repeaters.tcl). A link net longer than
# REPEATER_MIN_LENGTH gets a buffer at its driving tile pin, because the tile drives its link
# outputs weakly, and then one repeater for every further REPEATER_SPACING up to its farthest
# load. The driving buffer is held with the link stages of its pin's column. An availability net
# reaches one pin in each of the eight tiles: it gets one chain for each column of tiles, which
# ends in a buffer in the middle of the spine that drives the upper and lower tile of that column.
set repeater_cell $::env(REPEATER_CELL)
set master [[ord::get_db] findMaster $repeater_cell]
set tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set spacing [expr {$::env(REPEATER_SPACING) * $dbu}]
set least [expr {$::env(REPEATER_MIN_LENGTH) * $dbu}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# A link stage is not placed yet, so it counts at the middle of its region's first box. A gate of
# no region (the valid bit's AND and the flit gate's enable of a link stage) counts where the cells
# that it feeds lie, up to two gates on.
proc link_place {iterm {depth 0}} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$depth >= 2} {
    return {}
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} continue
      set place [link_place $load [expr {$depth + 1}]]
      if {$place ne ""} {
        return $place
      }
    }
  }
  return {}
}

# A buffer of the given kind takes over the loads from the net. Its wire is kept from the repair
# where it drives one load or only tile pins.
set ::link_serial 0
proc buffer_loads {kind net loads master} {
  set block [ord::get_db_block]
  set name [incr ::link_serial]
  set buffer [odb::dbInst_create $block $master "link_${kind}_$name"]
  set wire [odb::dbNet_create $block "link_wire_$name"]
  set tile_pins 1
  foreach load $loads {
    $load disconnect
    $load connect $wire
    set tile_pins [expr {$tile_pins && [[$load getInst] isBlock]}]
  }
  [$buffer findITerm Y] connect $wire
  [$buffer findITerm A] connect $net
  if {[llength $loads] == 1 || $tile_pins} {
    $wire setDoNotTouch true
  }
  return $buffer
}

# count repeaters between a net and a group of its loads that lie together
proc repeat_load {net loads count master} {
  for {set step 0} {$step < $count} {incr step} {
    set buffer [buffer_loads repeater $net $loads $master]
    set loads [list [$buffer findITerm A]]
  }
  return $loads
}

set drivers 0
dict for {tile inst} $tiles {
  foreach iterm [$inst getITerms] {
    if {![regexp {^(up_flit|up_valid|mo_flit|mo_valid|mi_win|eg_credit|mo_avail)\[(\d+)\]$} [[$iterm getMTerm] getName] -> bus index]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set far ""
    set length 0
    set columns {}
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set place [link_place $load]
      if {$place eq ""} continue
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance > $length} {
        set far $load
        set length $distance
      }
      if {[[$load getInst] isBlock]} {
        dict lappend columns [expr {[lindex $place 0] / 1000}] $load
      }
    }
    if {$far eq "" || $length < $least} continue

    if {$bus eq "mo_avail"} {
      # a chain to a buffer over each column
      dict for {column loads} $columns {
        lassign [[lindex $loads 0] getAvgXY] found column_x column_y
        set buffer [buffer_loads column $net $loads $master]
        set distance [expr {abs($column_x - $x) + abs($spine_middle - $y)}]
        repeat_load $net [list [$buffer findITerm A]] [expr {int(ceil(double($distance) / $spacing)) - 1}] $master
      }
    } else {
      # the loads within a repeater's reach of the farthest one share its chain
      set far_place [link_place $far]
      set group {}
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        set place [link_place $load]
        if {$place eq ""} continue
        if {abs([lindex $place 0] - [lindex $far_place 0]) + abs([lindex $place 1] - [lindex $far_place 1]) < $least} {
          lappend group $load
        }
      }
      repeat_load $net $group [expr {int(ceil(double($length) / $spacing)) - 1}] $master
    }

    # Loads off the chain (the loss counters' taps of mi_win) get a small buffer of their own at the
    # pin, so that their wires load neither the pin nor the chain's first stage.
    set chain_heads {}
    set taps {}
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {[string match link_* [[$load getInst] getName]]} {
        lappend chain_heads $load
      } else {
        lappend taps $load
      }
    }
    set tap ""
    if {[llength $chain_heads] > 0 && [llength $taps] > 0} {
      set tap [buffer_loads tap $net $taps $tap_master]
    }

    # the buffer at the driving pin, for all loads, with the link stages of its column
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    set buffer [buffer_loads driver $net $loads $master]
    [[$buffer findITerm Y] getNet] setDoNotTouch true
    $net setDoNotTouch true
    if {$bus eq "up_flit" || $bus eq "mo_flit"} {
      set group [dict get $link_groups $tile [expr {$index % $flit_bits / $bits_per_group}]]
    } else {
      set group [dict get $control_groups $tile]
    }
    $group addInst $buffer
    if {$tap ne ""} {
      $group addInst $tap
    }
    incr drivers
  }
}

# The repair's own spacing would buffer the chains again, so they are kept from it until it has
# run (release_chains.tcl).
puts "link repeaters: $drivers driver buffers and [expr {$::link_serial - $drivers}] repeaters"
