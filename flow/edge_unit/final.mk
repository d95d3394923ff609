# fill, final report and GDS, on top of the settings up to detailed routing
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# no metal density fill: the flow's fill shapes are not streamed into the GDS, which sign-off's LVS reports as
# shapes missing from it, and the platform's FILL_CONFIG overrides one set here, so met5 fill would sit under the
# top's straps
export USE_FILL = 0

# routed-database ECO after the fill step, on parasitics extracted from the routed database
export POST_DENSITY_FILL_TCL = $(EDGE_UNIT_FLOW)/eco.tcl
export ECO_RULES_slow = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_RULES_fast = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ECO_TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# nets on these pins are routed afresh, where the router in a new session finds no access point (DRT-1231)
export ECO_REROUTE_PINS =
