# cell area once every flop is its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
  set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
}

# height for the starting utilization over the L-shaped core
set width $::env(TILE_WIDTH)
set margin $::env(TILE_MARGIN)
set core_area [expr {$area / $::env(TILE_UTILIZATION)}]
set height [expr {($core_area + 2 * $margin * ($width - 2 * $margin)) / (15.0 * $width / 16 - 2 * $margin)}]
set height [expr {round($height / 2.16) * 2.16}]
puts [format "cell area with scan %.1f um2, tile %.3f x %.3f um" $area $width $height]

# the notch takes the spine-side corner at the right
set notch_x [expr {$width * 3 / 4}]
set notch_y [expr {$height * 3 / 4}]
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
set ::env(DIE_AREA) [lmap value $die { format %.3f $value }]
set ::env(CORE_AREA) [lmap value $core { format %.3f $value }]
