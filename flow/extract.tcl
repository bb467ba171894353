# Extraction of a routed layout in OpenROAD, as sign-off extracts it: its resistors merge the long straight
# runs and put their coupling at the far end, which reads the link segments up to a third slower than the
# router's own extraction. The layout comes as DEF, with the LEFs that it needs.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] cut_resistance.tcl]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
