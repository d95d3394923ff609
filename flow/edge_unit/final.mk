include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# no metal density fill, because the flow's fill shapes are not streamed into the GDS, where sign-off's LVS finds
# them missing, and the platform's FILL_CONFIG overrides one set here and would put met5 fill under the top's straps
export USE_FILL = 0

include $(COMMON_FLOW)/eco.mk
# a third round only where the second leaves a violation: release 1.3's clean build left five pins at 1.092 ns of slew at ss
# after two, the second's design repair having stopped on a stale global route (RSZ-0074)
export ECO_ROUNDS = 3
export ECO_EDIT_TCL = $(COMMON_FLOW)/eco_repair.tcl
# the clock tree trimmed again as extracted, in the first round ahead of repair; the last level aims at the 97th percentile
# of its units' earliest means, which on release 1.3's routed partition left the flops' means 0.078 ns apart as
# timed on the extracted wires (0.322 ns before), against 0.132 ns when aiming at the latest
export ECO_CLOCK_TCL = $(EDGE_UNIT_FLOW)/clock_trim_routed.tcl
export CLOCK_TRIM_QUANTILE = 0.97
export ECO_GRT_TCL = $(EDGE_UNIT_FLOW)/grt_layers.tcl
# pins whose nets are routed again, because the router in a new session finds no access point (DRT-1231)
export ECO_REROUTE_PINS = {u_accumulator/g_bank\[0\].g_pixel\[3\].value\[2\]$$_DFF_PN0_/RESET_B} \
	{u_setup/s9_reciprocal\[13\]$$_DFF_PN0_/RESET_B}
