set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# cells, tiles and the spine's wiring, without the M8 and M9 mesh that would hide them
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V7" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Nets/Power" visible $::env(IMAGE_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(IMAGE_POWER)
gui::set_display_controls "Instances/Physical/*" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]

# a window of the given width at the middle of the die, for the cells of the spine
if {[info exists ::env(IMAGE_SPAN)] && $::env(IMAGE_SPAN) ne ""} {
  set middle [expr {([lindex $area 0] + [lindex $area 2]) / 2}]
  lset area 0 [expr {$middle - $::env(IMAGE_SPAN) / 2.0}]
  lset area 2 [expr {$middle + $::env(IMAGE_SPAN) / 2.0}]
}
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
