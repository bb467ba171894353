# die from the tile abstract, two rows of four tiles with the spine between them
set tile [[ord::get_db] findMaster clos_tile]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# the spine is snapped to 2.16 um, a whole number of rows and of M4 tracks
set spine [expr {round($::env(SPINE_HEIGHT) / 2.16) * 2.16}]
set width [expr {2 * $::env(EDGE_WIDTH) + 4 * $tile_width + 3 * $::env(TILE_CHANNEL)}]
set height [expr {2 * $::env(EDGE_HEIGHT) + 2 * $tile_height + $spine}]
set margin $::env(CORE_MARGIN)

set ::env(SPINE_HEIGHT) $spine
set ::env(DIE_AREA) [lmap value [list 0 0 $width $height] { format %.3f $value }]
set ::env(CORE_AREA) [lmap value [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] { format %.3f $value }]
puts [format "tile %.3f x %.3f um, spine %.2f um, die %.3f x %.3f um" $tile_width $tile_height $spine $width $height]
