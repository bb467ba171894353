export DESIGN_NAME = clos_tile
export DESIGN_NICKNAME = clos_tile
export PLATFORM = asap7

here := $(dir $(lastword $(MAKEFILE_LIST)))

# synthesis
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE = $(TILE_SDC)
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# floorplan
export TILE_WIDTH = 115.776
export TILE_MARGIN = 1.08
export TILE_UTILIZATION = 0.52
export PRE_FLOORPLAN_TCL = $(here)outline.tcl
export FOOTPRINT_TCL = $(here)pins.tcl
export POST_FLOORPLAN_TCL = $(here)floorplan.tcl
export TAPCELL_TCL = $(here)taps.tcl
export PDN_TCL = $(here)grid.tcl
export POST_PDN_TCL = $(here)grid_margin.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(here)stitch.tcl
