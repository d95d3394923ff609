# the top's timing views against flat timing of both levels, one corner a session
TOP_VIEW_BUILD ?= build/top_views
TOP_VIEW_DIR ?= $(RASTERIZER_ABSTRACT)
TOP_VIEW_CORNERS := slow typical fast
TOP_VIEW_LIMIT ?= 0.1
TOP_VIEW_INPUTS ?= s_data[*] s_valid
TOP_VIEW_OUTPUTS ?= s_ready status[*] irq
# the top's constraints drive every input with this cell and load every output with this capacitance
TOP_VIEW_DRIVER ?= sky130_fd_sc_hd__buf_4
TOP_VIEW_DRIVER_PIN ?= X
TOP_VIEW_LOAD ?= 0.010

FLAT_LIBERTY_typical ?= $(FLAT_CELL_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(FLAT_SRAM_LIB) $(FLAT_PHY_VIEWS)/serdes_phy_tt.lib
FLAT_RULES_typical ?= $(FLAT_RULES).nom.calibre

top_view_inputs = TOP_VIEW_CORNER=$(1) TOP_VIEW_REPORTS=$(TOP_VIEW_BUILD)/$(1) TOP_VIEW_CLOCK=$(FLAT_CLOCK) \
	TOP_VIEW_INPUTS="$(TOP_VIEW_INPUTS)" TOP_VIEW_OUTPUTS="$(TOP_VIEW_OUTPUTS)"

.PHONY: top-views $(foreach corner,$(TOP_VIEW_CORNERS),top-view-$(corner))
top-views: $(foreach corner,$(TOP_VIEW_CORNERS),top-view-$(corner))

# the flat session writes its figures, and the session with the view compares them
define top_view_rule
top-view-$(1): $(addprefix $(FLAT_SPEF)/,rasterizer_$(1).spef edge_unit_$(1).spef boundary_$(1).spef) \
		$(addprefix $(FLAT_NETLIST)/,rasterizer_$(1).v edge_unit_$(1).v)
	$$(call flat_session,$(call flat_inputs,func,$(1)) $(call top_view_inputs,$(1)) TOP_VIEW_SIDE=flat \
		TOP_VIEW_PHY_CELL=serdes_phy TOP_VIEW_PHY_INSERTION=$(FLAT_PHY_INSERTION) \
		sta -no_init -no_splash -threads 1 -exit scripts/top_view_check.tcl,top_view_flat_$(1),)
	$$(call flat_session,$(call top_view_inputs,$(1)) TOP_VIEW_SIDE=view TOP_VIEW_LIMIT=$(TOP_VIEW_LIMIT) \
		TOP_VIEW_LIBERTY=$(firstword $(FLAT_LIBERTY_$(1))) TOP_VIEW_LIB=$(TOP_VIEW_DIR)/rasterizer_$(1).lib TOP_VIEW_CELL=rasterizer \
		TOP_VIEW_DRIVER=$(TOP_VIEW_DRIVER) TOP_VIEW_DRIVER_PIN=$(TOP_VIEW_DRIVER_PIN) TOP_VIEW_LOAD=$(TOP_VIEW_LOAD) \
		sta -no_init -no_splash -threads 1 -exit scripts/top_view_check.tcl,top_view_$(1),)
endef
$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_view_rule,$(corner))))
