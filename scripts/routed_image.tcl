set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
if {[info exists ::env(IMAGE_TILE_LEF)]} {
  read_lef $::env(IMAGE_TILE_LEF)
}
read_def $::env(IMAGE_DEF)

# cells and the signal wires of M3 to M6, without the supply grid, the fill and the M7 wires that
# would cover the spine
foreach layer {M1 M2 M7 M8 M9} {
  catch {gui::set_display_controls "Layers/$layer" visible false}
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
catch {gui::set_display_controls "Misc/Instances/Names" visible false}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
