# the release 1.1 patch on the routed 1.0 top: the final stage's settings, with the patch as the ECO's only edit
include $(dir $(lastword $(MAKEFILE_LIST)))../rasterizer/final.mk

# one round for the patch, and a second only where the extraction after it shows a violation on the new nets
export ECO_ROUNDS = 2
export ECO_EDIT_TCL = $(PROJECT_ROOT)/flow/eco/status_patch.tcl
export ECO_CLOCK_PORT = clk
export ECO_SCAN_ENABLE_PORT = scan_en
# the ports that the patch drives, which 1.0 ties low
export ECO_CHANGED_PORTS = status[8] status[9] status[10] status[11] status[12] status[13]
# the top's own chains, one of which takes the new registers at its end
export ECO_SCAN_OUTPUTS = scan_out[8] scan_out[9] scan_out[10] scan_out[11]
# a new gate this far (um) from the nearest pin of a 1.0 net that it reads gets a buffer beside that pin
export ECO_TAP_DISTANCE = 50
# a new register takes the leaf of the 1.0 tree with the least slew among those that clock a flop within this
# distance (um)
export ECO_CLOCK_RADIUS = 100
