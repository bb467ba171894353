read_db $::env(COUNT_ODB)

# the top's own cells by kind, taps apart
set kinds {synthesized 0 "port buffers" 0 "link repeaters" 0 "repair buffers" 0 clock 0 taps 0 tiles 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "clos_tile"} {
    set kind tiles
  } elseif {[string match TAPCELL* $master]} {
    set kind taps
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set kind "port buffers"
  } elseif {[regexp {^link_(driver|repeater|column)_} $name]} {
    set kind "link repeaters"
  } elseif {[regexp {^(clkbuf_|clkload|clk_root|clk_drop)} $name]} {
    set kind clock
  } elseif {[regexp {^(load_slew|max_cap|max_length|split|wire|rebuffer|fanout|hold)\d} $name]} {
    set kind "repair buffers"
  } else {
    set kind synthesized
  }
  dict incr kinds $kind
}
set own 0
set out [open $::env(COUNT_FILE) w]
dict for {kind count} $kinds {
  puts $out "$kind $count"
  if {$kind ni {taps tiles}} {
    incr own $count
  }
}
puts $out "own cells $own"
close $out
