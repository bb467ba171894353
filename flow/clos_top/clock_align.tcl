# Clock alignment on the extracted tree, for the ECO. The port budgets count from the mean arrival of all
# registers, the tiles' and the top's alike, so each tile's registers and the top's own must meet at one
# mean. A tile moves by the buffer ahead of its drop, the top's registers by a buffer ahead of their tree
# at the root. Each such buffer tries every cell of ::align_cells and keeps the one nearest a target that
# all of them can reach. A swap keeps the net's extracted wires, so its figures are those of sign-off's
# extraction; a buffer that is added is timed without wires until the next extraction.

set ::align_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Mean clock latency of the tile's registers behind its clock pin, for a range of edges at that pin,
# written with its views. The drop's edge there adds about 10 ps to the latency of a sharp edge.
set handle [open $::env(TILE_LATENCY)]
set ::tile_latency {}
foreach line [split [string trim [read $handle]] \n] {
  if {[scan $line "%f %f" slew latency] != 2} {
    error "clock align: cannot read \"$line\" in $::env(TILE_LATENCY)"
  }
  lappend ::tile_latency $slew $latency
}
close $handle
if {[llength $::tile_latency] < 4} {
  error "clock align: no tile latency in $::env(TILE_LATENCY)"
}

# the latency at a slew, in a straight line between the written ones and held beyond them
proc tile_latency {slew} {
  set table $::tile_latency
  if {$slew <= [lindex $table 0]} {
    return [lindex $table 1]
  }
  foreach {low low_latency} [lrange $table 0 end-2] {high high_latency} [lrange $table 2 end] {
    if {$slew <= $high} {
      return [expr {$low_latency + ($slew - $low) * ($high_latency - $low_latency) / ($high - $low)}]
    }
  }
  return [lindex $table end]
}

proc tile_clock_arrival {inst} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [sta::db_to_sta_pin [$inst findITerm clk]]]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock align: no arrival of core_clk at [$inst getName]/clk"
  }
  return [expr {($early + $late) / 2}]
}

proc tile_registers {inst} {
  set pin [sta::db_to_sta_pin [$inst findITerm clk]]
  return [expr {[tile_clock_arrival $inst] + [tile_latency [get_property $pin slew_max_rise]]}]
}

proc top_registers {} {
  return [mean_clock_arrival core_clk slow]
}

proc tile_instances {} {
  set tiles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "clos_tile"} {
      lappend tiles $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
}

proc drop_of {tile} {
  return [[[[$tile findITerm clk] getNet] getFirstOutput] getInst]
}

# the buffer right ahead of a tile's drop, if the balance put one there
proc tile_lag {tile} {
  set driver [[[[drop_of $tile] findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[regexp {^clk_(eco_)?lag_} [$inst getName]]} {
    return $inst
  }
  return ""
}

proc clock_root {} {
  foreach inst [$::block getInsts] {
    if {[string match clk_root* [$inst getName]]} {
      return $inst
    }
  }
  error "clock align: no clock root"
}

# the buffer between the root and the top's own tree, if there is one
proc top_wait {} {
  set net [[[clock_root] findITerm Y] getNet]
  foreach term [$net getITerms] {
    if {[string match clk_*wait* [[$term getInst] getName]]} {
      return [$term getInst]
    }
  }
  return ""
}

# a buffer of the first cell ahead of the given input pins, on the net that drives them, at the place given
proc clock_buffer {name pins place} {
  set net [[lindex $pins 0] getNet]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster [lindex $::align_cells 2]] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  set held [$net isDoNotTouch]
  $net setDoNotTouch false
  foreach pin $pins {
    set inst [$pin getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch false
    $pin disconnect
    $pin connect $output
    $inst setDoNotTouch $inst_held
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $net setDoNotTouch $held
  lassign [$place getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch true
  $output setDoNotTouch true
  return $buffer
}

proc swap_cell {buffer cell} {
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch false
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  $buffer setDoNotTouch $held
}

# The arrival for each cell of a buffer, then the buffer back on its own cell.
proc cell_options {buffer measure} {
  set own [[$buffer getMaster] getName]
  set options {}
  foreach cell $::align_cells {
    swap_cell $buffer $cell
    dict set options $cell [{*}$measure]
  }
  swap_cell $buffer $own
  return $options
}

proc nearest {options target} {
  set best ""
  dict for {cell value} $options {
    if {$best eq "" || abs($value - $target) < abs([dict get $options $best] - $target)} {
      set best $cell
    }
  }
  return $best
}

# Each unit's reach is its arrival for every cell of its buffer, or as it stands where it has none, all
# measured before anything is added: a buffer added on a net drops that net's extracted wires, and the
# arrivals behind it read early until the next extraction. With add set, a unit without a buffer that is
# early against the latest tile by more than the tolerance gets one, and waits for the next round to be
# tuned. Without apply, the cells stay as they are. ::align_changes counts the buffers added and the
# cells changed, or that would change, ::align_added the buffers added.
proc align_clocks {add tolerance {apply 1}} {
  set ::align_changes 0
  set ::align_added 0
  set units {}
  foreach tile [tile_instances] {
    dict set units [$tile getName] [list [tile_lag $tile] [list tile_registers $tile] $tile]
  }
  dict set units top [list [top_wait] top_registers [clock_root]]

  set reach {}
  dict for {name unit} $units {
    lassign $unit buffer measure
    if {$buffer eq ""} {
      dict set reach $name [dict create none [{*}$measure]]
    } else {
      dict set reach $name [cell_options $buffer $measure]
    }
  }

  set latest [tcl::mathfunc::max {*}[lmap name [dict keys $units] {
    if {$name eq "top"} continue
    tcl::mathfunc::max {*}[dict values [dict get $reach $name]]
  }]]
  set adding {}
  dict for {name unit} $units {
    if {$add && [lindex $unit 0] eq "" && [dict get $reach $name none] < $latest - $tolerance} {
      lappend adding $name
    }
  }

  # the target that leaves the largest miss smallest, the earliest of equals
  set target ""
  set miss ""
  foreach value [lsort -real [concat {*}[lmap {name options} $reach { dict values $options }]]] {
    set worst 0.0
    dict for {name options} $reach {
      if {$name in $adding} continue
      set worst [expr {max($worst, abs([dict get $options [nearest $options $value]] - $value))}]
    }
    if {$miss eq "" || $worst < $miss - 0.05} {
      set target $value
      set miss $worst
    }
  }

  dict for {name unit} $units {
    lassign $unit buffer measure place
    set options [dict get $reach $name]
    if {$name in $adding} {
      incr ::align_changes
      if {!$apply} continue
      if {$name eq "top"} {
        set pins {}
        foreach term [[[$place findITerm Y] getNet] getITerms] {
          if {[$term isOutputSignal] || [regexp {^clk_(drop|trunk|column)} [[$term getInst] getName]]} continue
          lappend pins $term
        }
        set buffer [clock_buffer clk_eco_wait $pins $place]
      } else {
        set drop [drop_of $place]
        set buffer [clock_buffer clk_eco_lag_[incr ::align_serial] [list [$drop findITerm A]] $drop]
      }
      incr ::align_added
      puts [format "clock align: %s %.1f ps, %s added" $name [dict get $options none] [$buffer getName]]
      continue
    }
    # a change that gains less than 1 ps is left, since the route after it moves arrivals that much
    set cell [nearest $options $target]
    if {$buffer ne ""} {
      set own [[$buffer getMaster] getName]
      if {[dict exists $options $own]
          && abs([dict get $options $own] - $target) - abs([dict get $options $cell] - $target) < 1.0} {
        set cell $own
      }
    }
    if {$buffer ne "" && [[$buffer getMaster] getName] ne $cell} {
      incr ::align_changes
      if {$apply} {
        swap_cell $buffer $cell
      }
    }
    puts [format "clock align: %s %s %s %.1f ps" $name [expr {$buffer eq "" ? "-" : [$buffer getName]}] $cell \
      [dict get $options $cell]]
  }
  puts [format "clock align: target %.1f ps, largest miss %.1f ps, %d changes" $target $miss $::align_changes]
  return $miss
}
