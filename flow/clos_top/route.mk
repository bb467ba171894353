include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# corners, with the tile's view of each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(here)clock_balance.tcl
export CLOCK_DROP_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 10
export CLOCK_GATE_GROUP = 20
export CLOCK_GATE_CELL = ICGx3_ASAP7_75t_L

# repair after the tree
# Hold is repaired to sign-off's own uncertainty. A margin of 6 ps put two hold buffers on each cluster
# input into a tile, whose setup in flat timing then missed by 15 ps, while flat hold kept 16 ps.
export HOLD_SLACK_MARGIN = 0

# global route
# The router keeps 10% of each layer in reserve at the top, against the platform's 25%. The spine's strap
# columns lose up to a third of their horizontal tracks to the via stacks of the rails, and at 25% the
# columns nearest the die's centre line, which every link across the die passes, overflow by one track.
# At 15% the columns beside the middle tiles' notch walls still overflowed by one or two tracks in 19
# to 36 gcells, which detailed routing cleared in every run, and 100 rounds of rip-up instead of 30 left
# the same 31. At 10% a few such gcells are left (runs/top-closure.rst).
export PRE_GLOBAL_ROUTE_TCL = $(here)fastroute.tcl

# link segments over the slew limit on the global route's wires get stronger drivers or are split
export POST_GLOBAL_ROUTE_TCL = $(here)grt_repair.tcl
export ROUTE_LAYER_ADJUSTMENT = 0.10

# final
# The drop is judged from the bumps (ir.tcl and sign-off), so the final report leaves out the flow's own
# analysis, which feeds every top strap.
export ADDITIONAL_GDS = $(TILE_GDS)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ECO after detailed routing: the repairs run again on the extracted wires at both corners, and the
# nets that they change are routed again. Hold is repaired to sign-off's own uncertainty here, since
# the extraction is the one that sign-off reads.
export POST_DETAIL_ROUTE_TCL = $(here)eco.tcl
export EXTRACT_EXE ?= openroad
# The slow view of the tile that the layout reads carries the tile's derates in its check arcs, so the
# paths into a tile read as in flat timing (flow/clos_tile/views.tcl). The margin stays at 25 ps, since
# the views still give each tile one clock-to-output arc at the edge of its clock pin: a path from a
# tile into a link stage read 8.5 ps worse in flat timing than on the views (record hold-once).
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 0

# The tiles and the top's tree are aligned as closely as the cells of their clock buffers allow, and one
# that is more than 8 ps early gets a buffer. Hold cells on paths within 80 ps of setup give their delay
# back where 3 ps of hold stay.
export ECO_ALIGN_TOLERANCE = 8
export ECO_TRIM_MARGIN = 3
export ECO_TRIM_WINDOW = 80
