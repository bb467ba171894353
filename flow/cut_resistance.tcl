# The kit's technology LEF gives its cut layers no resistance, so extraction counts every via as a short
# and reads the long link nets faster than sign-off, which sets them. The cuts take here the values
# that the platform gives the estimates (set_layer_rc -via, in kOhm), in ohms, and the database keeps them.
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {![regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kilohms]} continue
  [[ord::get_db_tech] findLayer $name] setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
close $rc_file
if {$cuts == 0} {
  error "cut resistance: no via values in the platform's setRC.tcl"
}
