# the margin at the notch wall is open to routing again once the grid is built
set block [ord::get_db_block]
set notch_x [expr {[[$block getDieArea] xMax] * 3 / 4}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M5" && [$box xMax] == $notch_x && [$box xMin] < $notch_x} {
    odb::dbObstruction_destroy $obstruction
  }
}
