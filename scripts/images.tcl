set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(IMAGE_TILE_LEF)
read_def $::env(IMAGE_DEF)

# cells and tiles, no wires or grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
catch {gui::set_display_controls "Misc/Instances/Names" visible false}

# link stages in the first colour, link repeaters in the second
select -type Inst -name {gen_ingress*} -highlight 0
select -type Inst -name {link_*} -highlight 1
gui::clear_selections
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
