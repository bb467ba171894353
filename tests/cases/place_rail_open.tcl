# the VDD rail of a row in the middle cut off, every via onto it removed
set net [[ord::get_db_block] findNet VDD]
set rails {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
      lappend rails [$box yCenter]
    }
  }
}
set rails [lsort -integer -unique $rails]
set y [lindex $rails [expr {[llength $rails] / 2}]]

foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box yMin] <= $y && [$box yMax] >= $y} {
      odb::dbSBox_destroy $box
    }
  }
}
