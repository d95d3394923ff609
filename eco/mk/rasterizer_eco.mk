# release 1.4: mask bit 13 as a metal-only ECO on the routed 1.3 top; the released sources stay as they are and
# the patches in eco/ apply to the copy that eco-src lays out (eco_bench.mk)

# synthesis of the patched sources, with the top's own settings
ECO_SYNTH := $(CURDIR)/$(ECO_BUILD)/synth
ECO_SYNTH_RESULTS := $(ECO_SYNTH)/results/sky130hd/rasterizer/base
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_CORES ?= 8
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RASTERIZER_RTL))
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_CORES) TMPDIR=/tmp

.PHONY: eco-synth eco-layout eco-FORCE

eco-synth: $(ECO_STAMPS)/synth.done
eco-layout: $(ECO_STAMPS)/layout.done

define eco_checksum
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_STAMPS)/synth.sum: eco-src $(RASTERIZER_STAMPS)/synth.done eco-FORCE
	$(call eco_checksum,$(ECO_RTL) $(RASTERIZER_SDC) $(RASTERIZER_VIEWS) $(RASTERIZER_CONFIG))

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sum
	rm -rf $(ECO_SYNTH)
	$(ECO_ORFS) DESIGN_CONFIG=$(RASTERIZER_CONFIG) WORK_HOME=$(ECO_SYNTH) VERILOG_FILES="$(abspath $(ECO_RTL))" \
		do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(ECO_SYNTH_RESULTS)/1_synth.v
	touch $@

# the patch runs as the final stage of a work folder of its own, whose routed database is the 1.3 top's final one
ECO_LAYOUT := $(CURDIR)/$(ECO_BUILD)/layout
ECO_RESULTS := $(ECO_LAYOUT)/results/sky130hd/rasterizer/base
ECO_CONFIG := $(CURDIR)/flow/eco/config.mk
ECO_LAYOUT_SETTINGS := $(ECO_CONFIG) flow/eco/underrun_eco.tcl $(RASTERIZER_FINAL_CONFIG) $(RASTERIZER_LATE_SETTINGS) \
	flow/common/eco_procs.tcl scripts/flat_extract.tcl

$(ECO_STAMPS)/layout.sum: $(ECO_STAMPS)/synth.done $(RASTERIZER_STAMPS)/final.done eco-FORCE
	$(call eco_checksum,$(RASTERIZER_RESULTS)/6_final.odb $(RASTERIZER_RESULTS)/6_final.sdc $(RASTERIZER_RESULTS)/1_synth.odb \
		$(ECO_SYNTH_RESULTS)/1_synth.odb $(ECO_LAYOUT_SETTINGS))

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.sum
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_RESULTS)
	cp $(RASTERIZER_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(RASTERIZER_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(ECO_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# the project's own checks on the ECO's layout, and its timing views with their check against flat timing: each
# target with the top's database, netlist and synthesis taken from the ECO and its outputs in a folder of its own
# the patched testbench reads the patched copy's cases
ECO_BENCH_ARGS := +cases=$(ECO_SRC)/tests/cases/
# two streams that run side by side: the simulations with the IR runs that read their activity, and the timing
# checks
ECO_CHECKS_simulation := scan-shift reset-xcheck workload-sim ir
ECO_CHECKS_timing := flat-timing flat-clock phy-window utilization rasterizer-abstract top-views
ECO_CHECKS := $(ECO_CHECKS_simulation) $(ECO_CHECKS_timing)
ECO_CHECK_VARS = GATE_SIM_BUILD=$(ECO_BUILD)/gate_sim GATE_SIM_RASTERIZER_NETLIST=$(ECO_RESULTS)/6_final.v \
	GATE_SIM_TB_DIR=$(ECO_SRC)/tb GATE_SIM_WORKLOAD_ARGS="$(ECO_BENCH_ARGS)" \
	FLAT_BUILD=$(ECO_BUILD)/flat FLAT_RASTERIZER_RESULTS=$(ECO_RESULTS) PHY_BUILD=$(ECO_BUILD)/phy \
	POWER_BUILD=$(CURDIR)/$(ECO_BUILD)/power POWER_RASTERIZER_RESULTS=$(ECO_RESULTS) \
	RASTERIZER_UTIL_SYNTH=$(ECO_SYNTH_RESULTS)/1_synth.odb \
	EDGE_UNIT_IR_ACTIVITY_shift=$(CURDIR)/$(ECO_BUILD)/gate_sim/edge_unit_shift.vcd \
	EDGE_UNIT_IR_ACTIVITY_func=$(CURDIR)/$(ECO_BUILD)/gate_sim/rasterizer_workload.vcd \
	RASTERIZER_IR_ACTIVITY_shift=$(CURDIR)/$(ECO_BUILD)/gate_sim/rasterizer_shift.vcd \
	RASTERIZER_IR_ACTIVITY_func=$(CURDIR)/$(ECO_BUILD)/gate_sim/rasterizer_workload.vcd \
	RASTERIZER_VIEW_ODB=$(ECO_RESULTS)/6_final.odb RASTERIZER_ABSTRACT=$(CURDIR)/$(ECO_BUILD)/abstract \
	TOP_VIEW_BUILD=$(ECO_BUILD)/top_views


.PHONY: eco-checks eco-checks-simulation eco-checks-timing $(addprefix eco-,$(ECO_CHECKS)) eco-flat-timing-func-slow eco-image

# every check runs even when an earlier one fails
ECO_CHECKS_FAILED := $(ECO_BUILD)/checks_failed.txt

eco-checks:
	@mkdir -p $(ECO_BUILD)
	@rm -f $(ECO_CHECKS_FAILED)
	-$(MAKE) --no-print-directory -j 2 eco-checks-simulation eco-checks-timing
	@if [ -s $(ECO_CHECKS_FAILED) ]; then echo "eco-checks: failed: $$(tr '\n' ' ' < $(ECO_CHECKS_FAILED))"; exit 1; fi; \
	echo "eco-checks: every own check passed on the ECO's layout"

eco-checks-simulation eco-checks-timing: eco-checks-%:
	@for check in $(ECO_CHECKS_$*); do \
		$(MAKE) --no-print-directory eco-$$check || echo eco-$$check >> $(ECO_CHECKS_FAILED); \
	done

$(addprefix eco-,$(ECO_CHECKS)) eco-flat-timing-func-slow: eco-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

eco-image: $(ECO_STAMPS)/layout.done
	@mkdir -p runs/rasterizer
	ODB=$(ECO_RESULTS)/6_final.odb SHAPES=$(ECO_BUILD)/final_shapes.txt \
	PATCH_CELLS=$(ECO_LAYOUT)/reports/sky130hd/rasterizer/base/6_patch_cells.rpt \
	openroad -exit -no_init flow/rasterizer/layout_shapes.tcl
	$(PYTHON_EXE) flow/rasterizer/layout_picture.py $(ECO_BUILD)/final_shapes.txt runs/rasterizer/eco.png 900
