# release 1.4 verification on a patched copy of the sources; the frozen sources stay as they are
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json

ECO_BENCH_BUILD := $(ECO_BUILD)/tb
ECO_BENCH_TESTS ?= random packets bands wide marker ready vertical overflow lock reset survivors workload underrun \
	irq_compatible irq_underrun
ECO_SIGNOFF_J ?= 4

# release 1.3's RTL under the patched testbench, with every run that leaves mask bit 13 clear
ECO_COMPATIBLE_SRC := $(ECO_BUILD)/compatible/src
ECO_COMPATIBLE_PATCHES := $(filter-out eco/rtl.patch,$(ECO_PATCHES))
ECO_COMPATIBLE_TESTS ?= random packets bands wide marker ready vertical overflow lock reset survivors workload \
	irq_compatible

.PHONY: eco-src eco-test eco-model-test eco-bench eco-bench-assert eco-bench-compatible eco-test-function \
	eco-test-status-mutants

# source folder, then patches; the copy is laid out anew on every call, so it always holds the committed sources
# with the patches on them
define eco_lay_out
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_COPIED) $(1)/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
endef

eco-src:
	$(call eco_lay_out,$(ECO_SRC),$(ECO_PATCHES))

# the copy's RTL is listed when the recipe runs, because the copy is laid out by then
eco_bench_rtl = $(1)/rtl/common/raster_pkg.sv \
	$(addprefix $(1)/rtl/common/,clock_gate.sv sync_2ff.sv reset_sync.sv sram_32x512.sv) \
	$$(ls $(1)/rtl/edge_unit/*.sv | sort) $$(ls $(1)/rtl/top/*.sv | sort)

# build folder, source folder, testbench files, runs
define eco_bench_run
	@mkdir -p $(1)
	$(BENCH_VERILATOR) -Mdir $(1)/obj $(call eco_bench_rtl,$(2)) $(BENCH_MODELS) $(addprefix $(2)/,$(3)) \
		> $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(4); do \
		start=$$(date +%s.%N); \
		$(1)/obj/rasterizer_tb +test=$$test +cases=$(2)/tests/cases/ +period_ns=$(BENCH_PERIOD) > $(1)/$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$($(call bench_last_line,$(1)/$$test.log))" = "BENCH PASS" ] && ! grep -q '%Error' $(1)/$$test.log; \
		then verdict=pass; else verdict=FAIL; failed=1; fi; \
		printf '%-14s %-4s %6.1f s  %s\n' $$test $$verdict $$seconds "$$(grep -m1 -h 'FIGURE issue_rate_pct' $(1)/$$test.log)"; \
	done; \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
endef

eco-test: eco-model-test eco-bench eco-bench-assert eco-bench-compatible

# model self-checks, and the copy's cases must match its generator
eco-model-test: eco-src
	rm -rf $(ECO_BENCH_BUILD)/model
	mkdir -p $(ECO_BENCH_BUILD)/model
	$(PYTHON) -B -m unittest discover -s $(ECO_SRC)/model -p 'test_*.py' > $(ECO_BENCH_BUILD)/model/test_model.log 2>&1 \
		|| { cat $(ECO_BENCH_BUILD)/model/test_model.log; exit 1; }
	tail -n 3 $(ECO_BENCH_BUILD)/model/test_model.log
	$(PYTHON) -B $(ECO_SRC)/tests/gen_cases.py --out $(ECO_BENCH_BUILD)/model/cases > $(ECO_BENCH_BUILD)/model/cases.log
	diff -r -x README.rst $(ECO_SRC)/tests/cases $(ECO_BENCH_BUILD)/model/cases

eco-bench: eco-src $(BENCH_MODELS)
	$(call eco_bench_run,$(ECO_BENCH_BUILD)/plain,$(ECO_SRC),$(BENCH_TB),$(ECO_BENCH_TESTS))

# with the assertion file bound into the RTL, which the sign-off testbench may not reach into
eco-bench-assert: eco-src $(BENCH_MODELS)
	$(call eco_bench_run,$(ECO_BENCH_BUILD)/assert,$(ECO_SRC),$(BENCH_TB) tb/rasterizer_assertions.sv,$(ECO_BENCH_TESTS))

# a controller that leaves mask bits 13:8 clear sees the same irq on release 1.3 and on release 1.4
eco-bench-compatible: $(BENCH_MODELS)
	$(call eco_lay_out,$(ECO_COMPATIBLE_SRC),$(ECO_COMPATIBLE_PATCHES))
	$(call eco_bench_run,$(ECO_BENCH_BUILD)/compatible,$(ECO_COMPATIBLE_SRC),$(BENCH_TB),$(ECO_COMPATIBLE_TESTS))

eco-test-function: eco-src
	signoff run signoff/rasterizer_eco.toml -j $(ECO_SIGNOFF_J) --only design,bench,mutants,coverage \
		--out build/signoff/eco-function

# mutants of the status block alone, the only module that release 1.4 changes
eco-test-status-mutants: eco-src
	signoff run signoff/rasterizer_eco_status.toml -j $(ECO_SIGNOFF_J) --only mutants --out build/signoff/eco-status-mutants
