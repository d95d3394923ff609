# clock tree, timing repair and global routing, on top of the settings up to placement
# the stages up to placement read config.mk alone, so their checksums and results do not move with these settings
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree and repair
export PRE_CTS_TCL = $(COMMON_FLOW)/tie_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/cts_repair.tcl
export REPAIR_SDC_FILE = $(SDC_FILE)

# global route
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/tie_padding.tcl
# antennas are repaired with a margin in the hook instead of the stock pass without one
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/grt_antennas.tcl
