# Trial of cells in a tile's notch on the placed top (record notch-platform): reads a technology LEF that
# declares an OVERLAP layer and the tile's abstract with its L on that layer, then adds rows in the notch
# of tile 0, clear of the wall and floor by the halo and butting on the spine rows to the right, a tap at
# the wall end of each row, and moves the tile's clock drop and the four link drivers nearest the notch
# mouth onto those rows, fixed. The placement check's report goes to the log; the result is written as DEF.
#   NOTCH_TECH_LEF  technology LEF with the OVERLAP layer
#   NOTCH_TILE_LEF  the tile's abstract with the L on the OVERLAP layer
#   NOTCH_DEF       the placed top
#   NOTCH_OUT_DEF   the DEF written
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $::env(NOTCH_TECH_LEF)
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(NOTCH_TILE_LEF)
read_def $::env(NOTCH_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

set tile [$block findInst {gen_tile[0].u_tile}]
if {$tile eq "NULL"} { error "no instance gen_tile\[0\].u_tile" }
if {[$tile getOrient] ne "R0"} { error "tile 0 is not in orientation N" }
set overlap [[$db getTech] findLayer OVERLAP]
if {$overlap eq "NULL"} { error "the technology has no OVERLAP layer" }
lassign [$tile getLocation] x0 y0

# the notch in the tile's own coordinates (its abstract): x 86.832 to 115.776 um, y 71.280 to 95.040 um
set halo [um 0.54]
set x_wall [expr {$x0 + [um 86.832] + $halo}]
set y_floor [expr {$y0 + [um 71.280] + $halo}]
set y_top [expr {$y0 + [um 95.040]}]

# rows of the same site, height and orientation as the top's rows at each height
set rows_at {}
foreach row [$block getRows] {
  lassign [$row getOrigin] rx ry
  dict lappend rows_at $ry $row
}
set site ""
set new_rows {}
set taps 0
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set index 0
foreach y [lsort -integer [dict keys $rows_at]] {
  set sample [lindex [dict get $rows_at $y] 0]
  set site [$sample getSite]
  set height [$site getHeight]
  set step [$site getWidth]
  if {$y < $y_floor || $y + $height > $y_top} { continue }
  # the spine row that starts right of the wall: the new row ends on its start
  set end ""
  foreach row [dict get $rows_at $y] {
    set rx [lindex [$row getOrigin] 0]
    if {$rx > $x_wall && ($end eq "" || $rx < $end)} { set end $rx }
  }
  if {$end eq ""} { error "no row right of the notch at y [expr {double($y) / $dbu}]" }
  set sites [expr {($end - $x_wall) / $step}]
  set start [expr {$end - $sites * $step}]
  set row [odb::dbRow_create $block NOTCH_ROW_$index $site $start $y [$sample getOrient] HORIZONTAL $sites $step]
  lappend new_rows $row
  set tap [odb::dbInst_create $block $tap_master NOTCH_TAP_$index]
  $tap setOrient [$sample getOrient]
  $tap setLocation $start $y
  $tap setPlacementStatus LOCKED
  incr taps
  incr index
}
puts "notch_trial: [llength $new_rows] rows in the notch of tile 0, x [expr {double($start) / $dbu}] to [expr {double($end) / $dbu}] um, y [expr {double($y_floor) / $dbu}] to [expr {double($y_top) / $dbu}] um, $taps taps"
if {![llength $new_rows]} { error "no row fits the notch" }

# the clock drop and the four link drivers nearest the notch mouth (its top right corner)
set mouth_x [expr {$x0 + [um 115.776]}]
set mouth_y $y_top
proc nearest {pattern count} {
  set ranked {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} { continue }
    lassign [$inst getLocation] ix iy
    lappend ranked [list [expr {abs($ix - $::mouth_x) + abs($iy - $::mouth_y)}] $inst]
  }
  return [lmap pair [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $pair 1}]
}
set moved [concat [nearest clk_drop* 1] [nearest link_driver* 4]]
# onto the top rows of the notch, right of the taps, spaced apart
set slot 0
foreach inst $moved {
  set row [lindex $new_rows end-[expr {2 * $slot}]]
  lassign [$row getOrigin] rx ry
  set x [expr {$rx + ($slot + 1) * 60 * [[$row getSite] getWidth]}]
  puts "notch_trial: [$inst getName] ([[$inst getMaster] getName]) from [lmap v [$inst getLocation] {expr {double($v) / $dbu}}] to [expr {double($x) / $dbu}] [expr {double($ry) / $dbu}]"
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $x $ry
  $inst setPlacementStatus LOCKED
  incr slot
}

if {[catch {check_placement -verbose} message]} { puts "notch_trial: check_placement: $message" } else { puts "notch_trial: check_placement passed" }
write_def $::env(NOTCH_OUT_DEF)
