set platform $::env(FLOW_HOME)/platforms/asap7

# every corner of the views, so that the helper takes the register nearest the mean at all of them
set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]
dict for {corner kit} $corners {
  foreach vt {LVT SLVT} {
    foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_*.lib*] *FAKE*] {
      # sequential cells from the copies without the ICG arc condition
      if {[string match *_SEQ_* $lib]} {
        set lib $::env(TIMING_LIBS)/[file tail $lib]
      }
      read_liberty -corner $corner $lib
    }
  }
  if {[info exists ::env(SDC_TILE_LIBS)]} {
    read_liberty -corner $corner [string map [list CORNER $corner] $::env(SDC_TILE_LIBS)]
  }
}
read_db $::env(SDC_ODB)

# the wires as sign-off extracts them, then the mode's constraints with the built tree
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(SDC_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)

write_sdc -digits 4 $::env(SDC_OUT)

# A driving cell is written with the library of the first corner read, which another corner's
# session can't find: the cell's name alone serves every corner.
set channel [open $::env(SDC_OUT)]
set text [read $channel]
close $channel
regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel $text
close $channel
