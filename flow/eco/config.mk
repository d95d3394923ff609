# release 1.4 on the routed 1.3 top: the final stage's settings, with the underrun patch as its only step
include $(dir $(lastword $(MAKEFILE_LIST)))../rasterizer/final.mk

export POST_DENSITY_FILL_TCL = $(PROJECT_ROOT)/flow/eco/underrun_eco.tcl
# longest stretch of the mask register's output between two spare inverter pairs
export ECO_REPEAT_UM = 400
