set block [ord::get_db_block]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]
set notch_x [expr {$width * 3 / 4}]
set notch_y [expr {$height * 3 / 4}]

# notch kept free of cells and of the tile's own wiring, for the top's clock drop and repeaters
odb::dbBlockage_create $block $notch_x $notch_y $width $height
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $notch_x $notch_y $width $height
}

source [file join [file dirname [info script]] scan_swap.tcl]
