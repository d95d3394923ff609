include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# no metal density fill, because the flow's fill shapes are not streamed into the GDS, where sign-off's LVS finds
# them missing, and the platform's FILL_CONFIG overrides one set here and would put met5 fill under the top's straps
export USE_FILL = 0

# ECO after the fill step, on extracted parasitics
export POST_DENSITY_FILL_TCL = $(EDGE_UNIT_FLOW)/eco.tcl
export ECO_RULES_slow = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_RULES_fast = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ECO_TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# pins whose nets are routed again, because the router in a new session finds no access point (DRT-1231)
export ECO_REROUTE_PINS =
