export DESIGN_NAME = clos_top
export DESIGN_NICKNAME = clos_top
export PLATFORM = asap7

here := $(dir $(lastword $(MAKEFILE_LIST)))

# netlist and tile views
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB)

# floorplan
export SPINE_HEIGHT ?= 151.2
export TILE_CHANNEL = 8.64
export EDGE_WIDTH = 5.76
export EDGE_HEIGHT = 6.48
export CORE_MARGIN = 1.08
export LINK_REGION_DEPTH = 16.2
export ROUTER_GCELL = 0.57
export NOTCH_GCELL_SHARE = 0.45
export PRE_FLOORPLAN_TCL = $(here)outline.tcl
export FOOTPRINT_TCL = $(here)tiles.tcl
export POST_FLOORPLAN_TCL = $(here)regions.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(here)taps.tcl
export PDN_TCL = $(here)grid.tcl
export GRID_M5_PITCH ?= 10.8
export GRID_M5_OFFSET ?= 0.3
export POST_PDN_TCL = $(here)notches.tcl
export WALL_STRAP_CLEARANCE = 1.2
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# repeaters of the links and clock drops
export REPEATER_CELL = BUFx8_ASAP7_75t_L
export REPEATER_SPACING = 150
export REPEATER_MIN_LENGTH = 40
export CLOCK_DROP_CELL = BUFx24_ASAP7_75t_L
export DROP_WALL_CLEARANCE = 4.0
export LOCAL_STRAPS = 2

# placement
export PLACE_DENSITY = 0.15
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(here)release_regions.tcl
export POST_RESIZE_TCL = $(here)release_chains.tcl

# clock tree and global route
export PRE_CTS_TCL = $(here)clock_nets.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1

# the floorplan is judged by the overflow that the route leaves, so a route with overflow still
# writes its database
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export SKIP_REPORT_METRICS = 1
