BENCH_BUILD := build/tb
BENCH_JOBS ?= 3
BENCH_PERIOD ?= 13.333
# runs by test name; TEST:CASE runs one case under a test's settings (+case=CASE)
BENCH_TESTS ?= random packets bands wide marker ready vertical overflow lock reset survivors workload underrun \
	irq_compatible irq_underrun

# The testbench is the locked one in tb/ with the runs of mask bit 13 added by bench/irq_mask_13.patch, laid out in
# a copy that every bench, sign-off and gate-level run reads. The copy is laid out anew whenever tb/ or the patch
# is newer.
BENCH_PATCH := bench/irq_mask_13.patch
BENCH_SRC := build/bench_src
BENCH_TB_DIR := $(BENCH_SRC)/tb
BENCH_SRC_STAMP := $(BENCH_SRC)/laid_out

$(BENCH_SRC_STAMP): $(wildcard tb/*) $(BENCH_PATCH)
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	patch -d $(BENCH_SRC) -p1 --no-backup-if-mismatch -s < $(BENCH_PATCH)
	touch $@

.PHONY: bench-src
bench-src: $(BENCH_SRC_STAMP)
BENCH_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

BENCH_RTL := rtl/common/clock_gate.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/sram_32x512.sv \
	$(sort $(wildcard rtl/edge_unit/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_TB := $(addprefix $(BENCH_TB_DIR)/,phy_sim_pkg.sv serdes_phy_model.sv rasterizer_tb.sv)
BENCH_MODELS := $(BENCH_BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(BENCH_BUILD)/sky130_fd_sc_hd__sdlclkp_4.v

BENCH_VERILATOR = verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps -j $(BENCH_JOBS) \
	--top-module rasterizer_tb -o rasterizer_tb

.PHONY: bench bench-build bench-assert lanes-sim

# the kit's SRAM model prints every access unless VERBOSE is 0
$(BENCH_BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v: $(BENCH_SRAM)
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

# behavioural clock gate, latch open while the clock is low
$(BENCH_BUILD)/sky130_fd_sc_hd__sdlclkp_4.v:
	@mkdir -p $(@D)
	printf '%s\n' \
		'module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);' \
		'  reg enable;' \
		'  always_latch if (!CLK) enable = GATE | SCE;' \
		'  assign GCLK = CLK & enable;' \
		'endmodule' > $@

$(BENCH_BUILD)/obj/rasterizer_tb: rtl/common/raster_pkg.sv $(BENCH_RTL) $(BENCH_SRC_STAMP) $(BENCH_MODELS)
	$(BENCH_VERILATOR) -Mdir $(@D) rtl/common/raster_pkg.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) \
		> $(BENCH_BUILD)/build.log 2>&1 || (tail -40 $(BENCH_BUILD)/build.log; false)

bench-build: $(BENCH_BUILD)/obj/rasterizer_tb

# each run passes when its last line before the simulator's own report is BENCH PASS
bench_last_line = sed -n '/^- .*Verilog \$$finish\|^- S i m u l a t i o n/q;p' $(1) | tail -n 1

bench: bench-build
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_TESTS); do \
		start=$$(date +%s.%N); \
		args="+test=$${run%%:*}"; case $$run in *:*) args="$$args +case=$${run#*:}";; esac; \
		log=$(BENCH_BUILD)/$$(echo $$run | tr : _).log; \
		$(BENCH_BUILD)/obj/rasterizer_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$($(call bench_last_line,$$log))" = "BENCH PASS" ] && ! grep -q '%Error' $$log; \
		then verdict=pass; else verdict=FAIL; failed=1; fi; \
		printf '%-17s %-4s %6.1f s  %s\n' $$run $$verdict $$seconds "$$(grep -m1 -h 'FIGURE issue_rate_pct' $$log)"; \
	done; \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# full-width edge at LANES 6 and 10, against the model at the same lane count
LANES_SIM_COUNTS := 6 10

lanes-sim: $(BENCH_MODELS) $(BENCH_SRC_STAMP)
	@failed=0; \
	for lanes in $(LANES_SIM_COUNTS); do \
		folder=$(BENCH_BUILD)/lanes$$lanes; \
		mkdir -p $$folder/cases; \
		sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $$lanes;/" rtl/common/raster_pkg.sv > $$folder/raster_pkg.sv; \
		grep -q "LANES = $$lanes;" $$folder/raster_pkg.sv || exit 1; \
		$(PYTHON) -B tests/gen_cases.py --out $$folder/cases --lanes $$lanes wide > $$folder/cases.log || exit 1; \
		$(BENCH_VERILATOR) -Mdir $$folder/obj $$folder/raster_pkg.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) \
			> $$folder/build.log 2>&1 || { tail -40 $$folder/build.log; exit 1; }; \
		$$folder/obj/rasterizer_tb +test=wide +cases=$$folder/cases/ +period_ns=$(BENCH_PERIOD) > $$folder/wide.log 2>&1; \
		if [ "$$($(call bench_last_line,$$folder/wide.log))" = "BENCH PASS" ] && ! grep -q '%Error' $$folder/wide.log; \
		then echo "LANES=$$lanes wide pass"; \
		else echo "LANES=$$lanes wide FAIL (see $$folder/wide.log)"; failed=1; fi; \
	done; \
	exit $$failed

# the testbench with its assertion file bound into the RTL, which the sign-off testbench may not reach into
bench-assert:
	$(MAKE) --no-print-directory bench BENCH_BUILD=build/tb_assert BENCH_TB="$(BENCH_TB) $(BENCH_TB_DIR)/rasterizer_assertions.sv"
