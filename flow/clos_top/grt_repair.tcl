# Link segments that the global route takes round the notches run longer than their placement
# estimate, and some then pass the slew limit at the tile pins. The buffer that drives each such pin
# is made stronger here, on the global route's wires, and legalized. A repair of the design rules
# here would buffer every long wire of the top again (65,000 buffers in a trial).
source [file join [file dirname [info script]] slew_repair.tcl]

# Sign-off found segments that met the limit here 40% over it after routing, where the route detours,
# so the repair aims at 75% of the kit's 320 ps, and the ECO after routing takes the rest.
set_max_transition [expr {0.75 * 320}] [current_design]
estimate_parasitics -global_routing
global_route -start_incremental
stronger_drivers 3 {estimate_parasitics -global_routing}
split_segments 2 {estimate_parasitics -global_routing} grt
set_max_transition 320 [current_design]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
