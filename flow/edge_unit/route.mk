# clock tree, timing repair and global routing, on top of the settings up to placement
# the stages up to placement read config.mk alone, so their checksums and results do not move with these settings
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree and repair
# the partition's tree is built in the hook, which also points the tree builder at the pin net alone (CTS_ARGS)
export PRE_CTS_TCL = $(EDGE_UNIT_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EDGE_UNIT_FLOW)/cts_post.tcl
export REPAIR_SDC_FILE = $(SDC_FILE)
# global-route parasitics cost the placement estimate about 0.5 ns on the worst paths, so the repair after the tree
# works to a margin
export SETUP_SLACK_MARGIN = 0.3

# global route
export PRE_GLOBAL_ROUTE_TCL = $(EDGE_UNIT_FLOW)/grt_layers.tcl
# antennas are repaired with a margin in the hook instead of the stock pass without one
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/grt_antennas.tcl

# detailed route
export DETAILED_ROUTE_END_ITERATION = 64
