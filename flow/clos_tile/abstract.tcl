read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set notch_x [expr {$width * 3 / 4}]
set notch_y [expr {$height * 3 / 4}]

# the notch keep-outs serve only the tile's own flow
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF).whole

# The abstract blocks the whole outline on every layer, the notch included. Each of these rectangles is
# replaced by the two that make up the L, so that the top can place and route in the notch. Only M1 to M6
# stay blocked: the layers above are left to the top, and the device layers would only stop its placer.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M6] getRoutingLevel]
set file [open $::env(ABSTRACT_LEF).whole]
set lines [split [read $file] \n]
close $file
set file [open $::env(ABSTRACT_LEF) w]
set obstructions 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstructions 1
  }
  if {$obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer [$tech findLayer $name]
    set dropped [expr {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level}]
  }
  if {$obstructions && [regexp {^\s*END\s*$} $line]} {
    set obstructions 0
    set dropped 0
  }
  if {$dropped} {
    continue
  }
  if {$obstructions && [regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent x1 y1 x2 y2]
      && $x2 > $notch_x && $y2 > $notch_y} {
    if {$y1 < $notch_y} {
      puts $file [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $x2 $notch_y]
    }
    if {$x1 < $notch_x} {
      puts $file [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x1 [expr {max($y1, $notch_y)}] $notch_x $y2]
    }
    continue
  }
  puts $file $line
}
close $file
file delete $::env(ABSTRACT_LEF).whole
