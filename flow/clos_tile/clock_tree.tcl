# port delays count from the mean arrival, which the tree has now set
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)

report_clock_skew -digits 1
report_clock_latency -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
