include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# corners and wires
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(here)parasitics.tcl

# clock tree
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(here)clock_tree.tcl
# the delay cell that flow/clos_tile/input_holds.tcl puts on the queue entries' branch of each cluster
# flit bit, ahead of the hold repair (the repairs themselves keep to the cells that DONT_USE leaves)
export INPUT_HOLD_CELL = HB4xp67_ASAP7_75t_L

# repair after the tree and at global route
# Hold is padded by 6 ps beyond sign-off's uncertainty, because flat timing at the top read hold inside
# a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 6

# Setup is repaired to 5 ps, because sign-off after detailed routing still found three ingress ends of the
# win loop 0.5 ps short that the flow had met at global route.
export SETUP_SLACK_MARGIN = 5
