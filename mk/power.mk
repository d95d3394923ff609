# starting utilization and static IR drop of both levels in func and shift, on the final databases; these
# read the flow's results and start no flow stage

POWER_BUILD := $(CURDIR)/build/power
POWER_THREADS ?= 4
POWER_EDGE_UNIT_RESULTS ?= $(CURDIR)/build/edge_unit/results/sky130hd/edge_unit/base
POWER_RASTERIZER_RESULTS ?= $(CURDIR)/build/rasterizer/results/sky130hd/rasterizer/base
POWER_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
POWER_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(POWER_SRAM)_TT_1p8V_25C.lib

.PHONY: utilization edge_unit-utilization rasterizer-utilization

# starting utilization: synthesized instance area over the final core
EDGE_UNIT_UTIL_SYNTH ?= $(POWER_EDGE_UNIT_RESULTS)/1_synth.odb
EDGE_UNIT_UTIL_ODB ?= $(POWER_EDGE_UNIT_RESULTS)/6_final.odb
RASTERIZER_UTIL_SYNTH ?= $(POWER_RASTERIZER_RESULTS)/1_synth.odb
RASTERIZER_UTIL_ODB ?= $(POWER_RASTERIZER_RESULTS)/6_final.odb
UTIL_TOLERANCE ?= 0.5

utilization:
	status=0; \
	$(MAKE) --no-print-directory edge_unit-utilization || status=1; \
	$(MAKE) --no-print-directory rasterizer-utilization || status=1; \
	exit $$status

edge_unit-utilization:
	openroad -python -exit scripts/start_utilization.py --synth-odb $(EDGE_UNIT_UTIL_SYNTH) \
		--odb $(EDGE_UNIT_UTIL_ODB) --target 50 --tolerance $(UTIL_TOLERANCE)

rasterizer-utilization:
	openroad -python -exit scripts/start_utilization.py --synth-odb $(RASTERIZER_UTIL_SYNTH) \
		--odb $(RASTERIZER_UTIL_ODB) --target 44 --tolerance $(UTIL_TOLERANCE) \
		--expect edge_unit=4 --expect $(POWER_SRAM)=8 --expect serdes_phy=1

# static IR drop at the typical corner
# Shift takes the scan shift simulation of each level alone. Func takes the workload's gate-level simulation
# of the top with its four partitions, so each partition instance is analysed with its own activity and the
# top takes each instance at the power of that run. The partition's limit and the top's add up to the
# specification's limit, which is checked on the sum at each partition's pins.
IR_MODES := func shift
IR_INSTANCES ?= u_edge_unit0 u_edge_unit1 u_edge_unit2 u_edge_unit3
IR_SUM_LIMIT ?= 3.0

EDGE_UNIT_IR_ODB ?= $(POWER_EDGE_UNIT_RESULTS)/6_final.odb
EDGE_UNIT_IR_SPEF ?= $(POWER_EDGE_UNIT_RESULTS)/6_final.spef
EDGE_UNIT_IR_LIMIT ?= 1.0
EDGE_UNIT_IR_ACTIVITY_shift ?= $(CURDIR)/build/gate_sim/edge_unit_shift.vcd
EDGE_UNIT_IR_SCOPE_shift ?= scan_shift_tb/dut
EDGE_UNIT_IR_ACTIVITY_func ?= $(CURDIR)/build/gate_sim/rasterizer_workload.vcd
EDGE_UNIT_IR_SCOPE_func ?= rasterizer_tb/dut

RASTERIZER_IR_ODB ?= $(POWER_RASTERIZER_RESULTS)/6_final.odb
RASTERIZER_IR_SPEF ?= $(POWER_RASTERIZER_RESULTS)/6_final.spef
RASTERIZER_IR_LIMIT ?= 2.0
RASTERIZER_IR_ACTIVITY_shift ?= $(CURDIR)/build/gate_sim/rasterizer_shift.vcd
RASTERIZER_IR_SCOPE_shift ?= scan_shift_tb/dut
RASTERIZER_IR_ACTIVITY_func ?= $(CURDIR)/build/gate_sim/rasterizer_workload.vcd
RASTERIZER_IR_SCOPE_func ?= rasterizer_tb/dut
RASTERIZER_IR_LIBS ?= $(POWER_CELL_LIB) $(POWER_SRAM_LIB) $(CURDIR)/views/serdes_phy/serdes_phy_tt.lib \
	$(CURDIR)/build/edge_unit/abstract/edge_unit_typical.lib
# each SRAM 8 mW and the PHY 12 mA at 1.8 V; each partition takes what its own run measures
RASTERIZER_IR_MACROS ?= $(POWER_SRAM) 8.0 serdes_phy 21.6
RASTERIZER_IR_PINS ?= u_phy 2.0
RASTERIZER_IR_PARTITIONS_shift ?= edge_unit $(POWER_BUILD)/shift/edge_unit/ir.txt
RASTERIZER_IR_PARTITIONS_func ?= $(foreach instance,$(IR_INSTANCES),$(instance) $(POWER_BUILD)/func/edge_unit_$(instance)/ir.txt)

EDGE_UNIT_IR_SETTINGS = IR_ODB=$(EDGE_UNIT_IR_ODB) IR_SPEF=$(EDGE_UNIT_IR_SPEF) IR_LIBS="$(POWER_CELL_LIB)" \
	IR_LIMIT_PCT=$(EDGE_UNIT_IR_LIMIT)
RASTERIZER_IR_SETTINGS = IR_ODB=$(RASTERIZER_IR_ODB) IR_SPEF=$(RASTERIZER_IR_SPEF) IR_LIBS="$(RASTERIZER_IR_LIBS)" \
	IR_LIMIT_PCT=$(RASTERIZER_IR_LIMIT) IR_MACRO_POWER="$(RASTERIZER_IR_MACROS)" IR_PIN_LIMITS="$(RASTERIZER_IR_PINS)" \
	IR_SUM_LIMIT_PCT=$(IR_SUM_LIMIT)

.PHONY: ir $(foreach mode,$(IR_MODES),$(mode)-ir edge_unit-$(mode)-ir rasterizer-$(mode)-ir)
.PHONY: $(foreach instance,$(IR_INSTANCES),edge_unit-func-ir-$(instance))

# each run goes on when an earlier one fails; the top reads the partition runs of its mode, so they come first
ir_runs = status=0; $(foreach target,$(1),$(MAKE) --no-print-directory $(target) || status=1;) exit $$status

ir:
	$(call ir_runs,func-ir shift-ir)

$(foreach mode,$(IR_MODES),$(eval $(mode)-ir: ; $$(call ir_runs,edge_unit-$(mode)-ir rasterizer-$(mode)-ir)))

edge_unit-func-ir:
	$(call ir_runs,$(foreach instance,$(IR_INSTANCES),edge_unit-func-ir-$(instance)))

# one run: $(1) target, $(2) level, $(3) mode, $(4) run name, $(5) activity, $(6) scope, $(7) the level's settings
define ir_run
$(strip $(1)): SHELL := /bin/bash
$(strip $(1)):
	@mkdir -p $(POWER_BUILD)/$(strip $(3))/$(strip $(4))
	set -o pipefail; IR_MODE=$(strip $(3)) IR_NAME=$(strip $(4)) IR_OUT=$(POWER_BUILD)/$(strip $(3))/$(strip $(4)) \
		IR_ACTIVITY=$(strip $(5)) IR_SCOPE=$(strip $(6)) IR_SDC=$(CURDIR)/constraints/$(strip $(2))_$(strip $(3)).sdc $(7) \
		openroad -no_init -exit -threads $(POWER_THREADS) scripts/static_ir.tcl 2>&1 \
		| tee $(POWER_BUILD)/$(strip $(3))/$(strip $(4))/ir.log
endef

$(eval $(call ir_run,edge_unit-shift-ir,edge_unit,shift,edge_unit,$$(EDGE_UNIT_IR_ACTIVITY_shift),\
	$$(EDGE_UNIT_IR_SCOPE_shift),$$(EDGE_UNIT_IR_SETTINGS)))
$(foreach instance,$(IR_INSTANCES),$(eval $(call ir_run,edge_unit-func-ir-$(instance),edge_unit,func,\
	edge_unit_$(instance),$$(EDGE_UNIT_IR_ACTIVITY_func),$$(EDGE_UNIT_IR_SCOPE_func)/$(instance),$$(EDGE_UNIT_IR_SETTINGS))))
$(foreach mode,$(IR_MODES),$(eval $(call ir_run,rasterizer-$(mode)-ir,rasterizer,$(mode),rasterizer,\
	$$(RASTERIZER_IR_ACTIVITY_$(mode)),$$(RASTERIZER_IR_SCOPE_$(mode)),\
	$$(RASTERIZER_IR_SETTINGS) IR_BLOCK_RESULTS="$$(RASTERIZER_IR_PARTITIONS_$(mode))")))
