# gate-level scan shift and four-state reset in Icarus (GATE_SIM_STAGE=3_place runs them on the placed databases)

GATE_SIM_BUILD := build/gate_sim
GATE_SIM_OUT ?= $(GATE_SIM_BUILD)
GATE_SIM_STAGE ?= 6_final
GATE_SIM_SEED ?= 1
GATE_SIM_SHIFT_PERIOD ?= 50
GATE_SIM_FUNC_PERIOD ?= 13.333
GATE_SIM_WINDOW ?= 200
GATE_SIM_RESET_CYCLES ?= 4
GATE_SIM_CHECK_CYCLES ?= 100
GATE_SIM_TIMEOUT ?= 3600

ifeq ($(GATE_SIM_STAGE),6_final)
GATE_SIM_EDGE_UNIT_NETLIST ?= build/edge_unit/results/sky130hd/edge_unit/base/6_final.v
GATE_SIM_RASTERIZER_NETLIST ?= build/rasterizer/results/sky130hd/rasterizer/base/6_final.v
else
GATE_SIM_EDGE_UNIT_NETLIST ?= $(GATE_SIM_BUILD)/edge_unit_$(GATE_SIM_STAGE).v
GATE_SIM_RASTERIZER_NETLIST ?= $(GATE_SIM_BUILD)/rasterizer_$(GATE_SIM_STAGE).v
endif

GATE_SIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_SIM_SRAM := $(GATE_SIM_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.v
GATE_SIM_MODELS := $(GATE_SIM_CELLS)/primitives.v $(GATE_SIM_CELLS)/sky130_fd_sc_hd.v
GATE_SIM_PHY := tb/phy_sim_pkg.sv tb/serdes_phy_model.sv

# the flop models take UNIT_DELAY after the clock edge; the clock tree is zero delay, so 1 ns keeps every flop
# from seeing its neighbour's new value in the same edge
GATE_SIM_IVERILOG = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1

.PHONY: gate-sim scan-shift scan-shift-edge_unit scan-shift-rasterizer reset-xcheck

gate-sim: scan-shift reset-xcheck
scan-shift: scan-shift-edge_unit scan-shift-rasterizer

# netlists of an earlier stage, from its database
define gate_sim_netlist
$(GATE_SIM_BUILD)/$(1)_$(GATE_SIM_STAGE).v: build/$(1)/results/sky130hd/$(1)/base/$(GATE_SIM_STAGE).odb
	@mkdir -p $$(@D)
	NETLIST_ODB=$$< NETLIST_OUT=$$@ openroad -no_init -exit -threads 1 scripts/scan_netlist.tcl > $$@.log 2>&1 \
		|| { tail -20 $$@.log; exit 1; }
endef
$(foreach level,edge_unit rasterizer,$(eval $(call gate_sim_netlist,$(level))))

# the kit's SRAM model prints every access unless VERBOSE is 0, and Icarus cannot bind its mem array in the
# read messages before the array is declared, so the run-time copy declares it first
$(GATE_SIM_SRAM): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
		-e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
		-e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n&/' $< > $@.new
	grep -q 'parameter VERBOSE = 0' $@.new && [ $$(grep -c 'mem \[0:RAM_DEPTH-1\]' $@.new) = 1 ]
	mv $@.new $@

# trace, compile and shift one level: $(1) level, $(2) chain count, $(3) netlists, $(4) other sources, $(5) defines
define gate_sim_scan
	@mkdir -p $(GATE_SIM_OUT)
	@for netlist in $(3); do [ -f $$netlist ] || { echo "scan shift $(1): no netlist $$netlist"; \
		echo "SCAN SHIFT $(1) FAIL"; exit 1; }; done
	@echo "scan shift $(1) on $(3)"
	@trace=pass; $(PYTHON) -B scripts/scan_chains.py --top $(1) --chains $(2) --max-length 3500 \
		--out $(GATE_SIM_OUT)/$(1)_chains.txt $(3) > $(GATE_SIM_OUT)/$(1)_trace.log 2>&1 || trace=FAIL; \
	cat $(GATE_SIM_OUT)/$(1)_trace.log; \
	shift=FAIL; start=$$(date +%s); \
	if $(GATE_SIM_IVERILOG) $(5) -s scan_shift_tb -o $(GATE_SIM_OUT)/$(1)_shift.vvp $(GATE_SIM_MODELS) $(3) $(4) \
		tb/scan_shift_tb.sv > $(GATE_SIM_OUT)/$(1)_compile.log 2>&1; then \
		if timeout $(GATE_SIM_TIMEOUT) vvp -n $(GATE_SIM_OUT)/$(1)_shift.vvp +chains=$(GATE_SIM_OUT)/$(1)_chains.txt +seed=$(GATE_SIM_SEED) \
			+period_ns=$(GATE_SIM_SHIFT_PERIOD) +window=$(GATE_SIM_WINDOW) $(GATE_SIM_VCD_$(1)) \
			> $(GATE_SIM_OUT)/$(1)_shift.log 2>&1 && \
			[ "$$(grep '^SCAN SHIFT' $(GATE_SIM_OUT)/$(1)_shift.log)" = "SCAN SHIFT PASS" ]; then shift=pass; fi; \
		grep '^chain\|^scan shift' $(GATE_SIM_OUT)/$(1)_shift.log; \
	else \
		tail -20 $(GATE_SIM_OUT)/$(1)_compile.log; \
	fi; \
	echo "scan shift $(1): trace $$trace, simulation $$shift, $$(( $$(date +%s) - start )) s"; \
	if [ $$trace = pass ] && [ $$shift = pass ]; then echo "SCAN SHIFT $(1) PASS"; \
	else echo "SCAN SHIFT $(1) FAIL"; exit 1; fi
endef

# shift-mode activity for the IR-drop script: the last GATE_SIM_WINDOW shift cycles, chains full of the pattern
GATE_SIM_VCD_edge_unit = $(if $(filter $(GATE_SIM_BUILD),$(GATE_SIM_OUT)),+vcd=$(GATE_SIM_OUT)/edge_unit_shift.vcd)
GATE_SIM_VCD_rasterizer = $(if $(filter $(GATE_SIM_BUILD),$(GATE_SIM_OUT)),+vcd=$(GATE_SIM_OUT)/rasterizer_shift.vcd)

scan-shift-edge_unit: $(GATE_SIM_EDGE_UNIT_NETLIST)
	$(call gate_sim_scan,edge_unit,2,$(GATE_SIM_EDGE_UNIT_NETLIST),,)

scan-shift-rasterizer: $(GATE_SIM_RASTERIZER_NETLIST) $(GATE_SIM_EDGE_UNIT_NETLIST) $(GATE_SIM_SRAM)
	$(call gate_sim_scan,rasterizer,12,$(GATE_SIM_RASTERIZER_NETLIST) $(GATE_SIM_EDGE_UNIT_NETLIST),\
		$(GATE_SIM_SRAM) $(GATE_SIM_PHY),-DSCAN_TOP)

# each check seen to fail: faulty netlist copies under build/gate_sim/faults, each run must end in FAIL
GATE_SIM_FAULTS := $(GATE_SIM_BUILD)/faults
GATE_SIM_SCAN_FAULTS ?= sce-low scd-skip scd-swap

.PHONY: gate-sim-faults scan-shift-faults

gate-sim-faults: scan-shift-faults reset-xcheck-faults

scan-shift-faults: $(GATE_SIM_EDGE_UNIT_NETLIST)
	@mkdir -p $(GATE_SIM_FAULTS)
	@missed=0; for fault in $(GATE_SIM_SCAN_FAULTS); do \
		$(PYTHON) -B scripts/scan_faults.py --top edge_unit --fault $$fault --chain 0 \
			--out $(GATE_SIM_FAULTS)/edge_unit_$$fault.v $(GATE_SIM_EDGE_UNIT_NETLIST) || exit 1; \
		if $(MAKE) --no-print-directory scan-shift-edge_unit GATE_SIM_OUT=$(GATE_SIM_FAULTS)/$$fault \
			GATE_SIM_EDGE_UNIT_NETLIST=$(GATE_SIM_FAULTS)/edge_unit_$$fault.v > $(GATE_SIM_FAULTS)/$$fault.log 2>&1; \
		then echo "$$fault: scan shift passed on the faulty netlist"; missed=1; \
		elif ! grep -q '^SCAN SHIFT edge_unit FAIL' $(GATE_SIM_FAULTS)/$$fault.log; \
		then echo "$$fault: the check did not run"; tail -5 $(GATE_SIM_FAULTS)/$$fault.log; missed=1; \
		else grep 'FAIL' $(GATE_SIM_FAULTS)/$$fault.log | grep -v '^make' | sed "s/^/$$fault: /"; fi; \
	done; \
	if [ $$missed = 0 ]; then echo "SCAN SHIFT FAULTS PASS (every faulty netlist failed)"; \
	else echo "SCAN SHIFT FAULTS FAIL"; exit 1; fi

# four-state reset in func mode: top netlist, partition netlist, SRAM and PHY models
GATE_SIM_RESET_SOURCES = $(GATE_SIM_MODELS) $(GATE_SIM_RASTERIZER_NETLIST) $(GATE_SIM_EDGE_UNIT_NETLIST) \
	$(GATE_SIM_SRAM) $(GATE_SIM_PHY) tb/reset_xcheck_tb.sv

reset-xcheck: $(GATE_SIM_RASTERIZER_NETLIST) $(GATE_SIM_EDGE_UNIT_NETLIST) $(GATE_SIM_SRAM)
	@mkdir -p $(GATE_SIM_OUT)
	@echo "reset X check on $(GATE_SIM_RASTERIZER_NETLIST) $(GATE_SIM_EDGE_UNIT_NETLIST)"
	@result=FAIL; start=$$(date +%s); \
	if $(GATE_SIM_IVERILOG) -s reset_xcheck_tb -o $(GATE_SIM_OUT)/reset_xcheck.vvp $(GATE_SIM_RESET_SOURCES) \
		> $(GATE_SIM_OUT)/reset_compile.log 2>&1; then \
		if timeout $(GATE_SIM_TIMEOUT) vvp -n $(GATE_SIM_OUT)/reset_xcheck.vvp +period_ns=$(GATE_SIM_FUNC_PERIOD) \
			+reset_cycles=$(GATE_SIM_RESET_CYCLES) +check_cycles=$(GATE_SIM_CHECK_CYCLES) \
			> $(GATE_SIM_OUT)/reset_xcheck.log 2>&1 && \
			[ "$$(grep '^RESET X CHECK' $(GATE_SIM_OUT)/reset_xcheck.log)" = "RESET X CHECK PASS" ]; then result=PASS; fi; \
		grep -v '^RESET X CHECK\|\$$finish' $(GATE_SIM_OUT)/reset_xcheck.log | tail -n 40; \
	else \
		tail -20 $(GATE_SIM_OUT)/reset_compile.log; \
	fi; \
	echo "reset X check: $$(( $$(date +%s) - start )) s"; \
	echo "RESET X CHECK $$result"; [ $$result = PASS ]

# a sticky status bit holds its own value, so with its reset tied off it stays unknown
GATE_SIM_RESET_FAULT_PORT ?= status[0]

.PHONY: reset-xcheck-faults

reset-xcheck-faults: $(GATE_SIM_RASTERIZER_NETLIST) $(GATE_SIM_EDGE_UNIT_NETLIST) $(GATE_SIM_SRAM)
	@mkdir -p $(GATE_SIM_FAULTS)
	@$(PYTHON) -B scripts/reset_fault.py --port '$(GATE_SIM_RESET_FAULT_PORT)' \
		--out $(GATE_SIM_FAULTS)/rasterizer_reset.v $(GATE_SIM_RASTERIZER_NETLIST)
	@if $(MAKE) --no-print-directory reset-xcheck GATE_SIM_OUT=$(GATE_SIM_FAULTS)/reset \
		GATE_SIM_RASTERIZER_NETLIST=$(GATE_SIM_FAULTS)/rasterizer_reset.v > $(GATE_SIM_FAULTS)/reset.log 2>&1; \
	then echo "reset: X check passed on the faulty netlist"; echo "RESET X CHECK FAULTS FAIL"; exit 1; \
	elif ! grep -F '$(GATE_SIM_RESET_FAULT_PORT) ' $(GATE_SIM_FAULTS)/reset.log | grep -q ' FAIL ' || \
		! grep -q '^RESET X CHECK FAIL' $(GATE_SIM_FAULTS)/reset.log; \
	then echo "reset: the check did not fail on $(GATE_SIM_RESET_FAULT_PORT)"; tail -5 $(GATE_SIM_FAULTS)/reset.log; \
		echo "RESET X CHECK FAULTS FAIL"; exit 1; \
	else grep 'FAIL' $(GATE_SIM_FAULTS)/reset.log | grep -v '^make' | sed 's/^/reset: /'; \
		echo "RESET X CHECK FAULTS PASS (the faulty netlist failed)"; fi

# func-mode activity for the IR-drop script: the testbench's sustained workload on both final netlists, with
# the nets of both levels dumped over GATE_SIM_WORKLOAD_CYCLES cycles inside the busy section
GATE_SIM_WORKLOAD_START ?= 2000
GATE_SIM_WORKLOAD_CYCLES ?= 1000
GATE_SIM_WORKLOAD_TB := $(GATE_SIM_BUILD)/rasterizer_tb_icarus.sv
# the testbench's folder (the laid-out copy with the mask bit 13 runs, bench.mk) and extra plusargs
GATE_SIM_TB_DIR ?= $(BENCH_TB_DIR)
GATE_SIM_WORKLOAD_ARGS ?=
GATE_SIM_WORKLOAD_VCD ?= $(GATE_SIM_OUT)/rasterizer_workload.vcd

.PHONY: workload-sim

# Icarus 13 has no string getc, calls no method on a function's result and matches no string in a case
# statement, so the run-time copy of the testbench rewrites those lines. The PHY model and its package carry
# no timescale of their own (Verilator sets one on its command line), so the copy declares it ahead of them.
$(GATE_SIM_WORKLOAD_TB): $(BENCH_SRC_STAMP)
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; cat $(GATE_SIM_TB_DIR)/phy_sim_pkg.sv $(GATE_SIM_TB_DIR)/serdes_phy_model.sv; \
	sed -e 's/return text\.substr(2, text\.len() - 1)\.atohex();/begin string digits; digits = text.substr(2, text.len() - 1); return digits.atohex(); end/' \
		-e 's/\b\([a-z_]*\)\.getc(\([^()]*\(([^()]*)[^()]*\)*\))/\1[\2]/g' \
		-e '/^ *case (\(key\|test_name\))$$/,/^ *endcase$$/s/^\( *\)"\([a-z_]*\)":/\1(SELECTOR == "\2"):/' \
		-e '/^ *case (key)$$/,/^ *endcase$$/s/SELECTOR/key/' \
		-e '/^ *case (test_name)$$/,/^ *endcase$$/s/SELECTOR/test_name/' \
		-e "s/^\( *\)case (\(key\|test_name\))$$/\1case (1'b1)/" $(GATE_SIM_TB_DIR)/rasterizer_tb.sv; } > $@.new
	! grep -n 'getc(\|)\.atohex\|case (key)\|case (test_name)\|SELECTOR\|^ *"[a-z_]*":' $@.new
	mv $@.new $@

workload-sim: $(GATE_SIM_RASTERIZER_NETLIST) $(GATE_SIM_EDGE_UNIT_NETLIST) $(GATE_SIM_SRAM) $(GATE_SIM_WORKLOAD_TB)
	@mkdir -p $(GATE_SIM_OUT)
	@echo "workload on $(GATE_SIM_RASTERIZER_NETLIST) $(GATE_SIM_EDGE_UNIT_NETLIST)"
	@rm -f $(GATE_SIM_WORKLOAD_VCD); result=FAIL; start=$$(date +%s); \
	if $(GATE_SIM_IVERILOG) -s rasterizer_tb -s activity_window -o $(GATE_SIM_OUT)/workload.vvp $(GATE_SIM_MODELS) \
		$(GATE_SIM_RASTERIZER_NETLIST) $(GATE_SIM_EDGE_UNIT_NETLIST) $(GATE_SIM_SRAM) $(GATE_SIM_WORKLOAD_TB) \
		tb/activity_window.sv > $(GATE_SIM_OUT)/workload_compile.log 2>&1; then \
		if timeout $(GATE_SIM_TIMEOUT) vvp -n $(GATE_SIM_OUT)/workload.vvp +test=workload +period_ns=$(GATE_SIM_FUNC_PERIOD) $(GATE_SIM_WORKLOAD_ARGS) \
			+vcd=$(GATE_SIM_WORKLOAD_VCD) +vcd_start=$(GATE_SIM_WORKLOAD_START) +vcd_cycles=$(GATE_SIM_WORKLOAD_CYCLES) \
			> $(GATE_SIM_OUT)/workload.log 2>&1 && grep -q '^activity: cycles' $(GATE_SIM_OUT)/workload.log && \
			[ "$$(grep '^BENCH ' $(GATE_SIM_OUT)/workload.log | tail -n 1)" = "BENCH PASS" ]; then result=PASS; fi; \
		grep '^case\|^workload\|^FIGURE\|^activity\|^BENCH' $(GATE_SIM_OUT)/workload.log | head -n 40; \
	else \
		tail -20 $(GATE_SIM_OUT)/workload_compile.log; \
	fi; \
	echo "workload: $$(( $$(date +%s) - start )) s"; \
	if [ $$result = FAIL ]; then rm -f $(GATE_SIM_WORKLOAD_VCD); fi; \
	echo "WORKLOAD SIM $$result"; [ $$result = PASS ]
