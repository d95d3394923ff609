include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# no metal density fill, because the flow's fill shapes are not streamed into the GDS
export USE_FILL = 0

# partition and SRAM layouts, none for the PHY, whose GDS comes with the macro at chip level
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/edge_unit/results/sky130hd/edge_unit/base/6_final.gds \
                        $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds
export GDS_ALLOW_EMPTY = serdes_phy

# clock balance on the routed tree, then repair at both corners
include $(COMMON_FLOW)/eco.mk
# the first round mends clock nets over a limit as routed, if any, the next balances the clock, and the third
# repairs what the extraction shows, antennas that diodes did not mend among it
# a fourth round stopped with RSZ-0074 (a global route that the third round's diodes had made stale)
export ECO_ROUNDS = 3
export ECO_EDIT_TCL = $(TOP_FLOW)/clock_eco.tcl
export ECO_GRT_TCL =
export ECO_REROUTE_PINS =
# the latest sink's planned arrival without derates, 6.0 ns over the 1.05 late derate
export CLOCK_LATEST_NS = 5.71
# hold at the PHY's inputs at ff in both modes (R9) with a delay cell beside the pin where the estimate leaves less
# than 0.15 ns
export ECO_HOLD_PINS = u_phy/data* u_phy/valid
export ECO_HOLD_MARGIN = 0.15
# SRAM outputs over 90% of the view's 27.56 fF
export ECO_MACRO_OUTPUT_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8
export ECO_MACRO_OUTPUT_CAP = 0.0248
