# release 1.1 verification, on the patched copy that eco-src lays out
ECO_BENCH_SRC := build/eco/src
ECO_BENCH_BUILD := build/eco/tb
ECO_BENCH_CASES := $(ECO_BENCH_SRC)/tests/cases/
ECO_BENCH_TESTS ?= random packets bands wide marker ready vertical overflow lock reset workload underrun
ECO_SIGNOFF_J ?= 4

.PHONY: eco-test eco-model-test eco-bench eco-bench-assert eco-test-function eco-formal

# the copy's RTL is listed when the recipe runs, because eco-src lays it out anew
eco_bench_rtl = $(ECO_BENCH_SRC)/rtl/common/raster_pkg.sv \
	$(addprefix $(ECO_BENCH_SRC)/rtl/common/,clock_gate.sv sync_2ff.sv reset_sync.sv sram_32x512.sv) \
	$$(ls $(ECO_BENCH_SRC)/rtl/edge_unit/*.sv | sort) $$(ls $(ECO_BENCH_SRC)/rtl/top/*.sv | sort)

# build folder, then the testbench files
define eco_bench_run
	@mkdir -p $(1)
	$(BENCH_VERILATOR) -Mdir $(1)/obj $(eco_bench_rtl) $(BENCH_MODELS) $(2) > $(1)/build.log 2>&1 \
		|| { tail -40 $(1)/build.log; exit 1; }
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(ECO_BENCH_TESTS); do \
		start=$$(date +%s.%N); \
		$(1)/obj/rasterizer_tb +test=$$test +cases=$(ECO_BENCH_CASES) +period_ns=$(BENCH_PERIOD) > $(1)/$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$($(call bench_last_line,$(1)/$$test.log))" = "BENCH PASS" ] && ! grep -q '%Error' $(1)/$$test.log; \
		then verdict=pass; else verdict=FAIL; failed=1; fi; \
		printf '%-10s %-4s %6.1f s  %s\n' $$test $$verdict $$seconds "$$(grep -m1 -h 'FIGURE issue_rate_pct' $(1)/$$test.log)"; \
	done; \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
endef

eco-test: eco-model-test eco-bench eco-bench-assert eco-formal

# make test also runs the proof
test: eco-formal

# model self-checks, and the copy's cases must match its generator
eco-model-test: eco-src
	rm -rf $(ECO_BENCH_BUILD)/model
	mkdir -p $(ECO_BENCH_BUILD)/model
	$(PYTHON) -B -m unittest discover -s $(ECO_BENCH_SRC)/model -p 'test_*.py' > $(ECO_BENCH_BUILD)/model/test_model.log 2>&1 \
		|| { cat $(ECO_BENCH_BUILD)/model/test_model.log; exit 1; }
	tail -n 3 $(ECO_BENCH_BUILD)/model/test_model.log
	$(PYTHON) -B $(ECO_BENCH_SRC)/tests/gen_cases.py --out $(ECO_BENCH_BUILD)/model/cases > $(ECO_BENCH_BUILD)/model/cases.log
	diff -r -x README.rst $(ECO_BENCH_SRC)/tests/cases $(ECO_BENCH_BUILD)/model/cases

eco-bench: eco-src $(BENCH_MODELS)
	$(call eco_bench_run,$(ECO_BENCH_BUILD)/plain,$(addprefix $(ECO_BENCH_SRC)/,$(BENCH_TB)))

# with the assertion file bound into the RTL, which also holds the band count against gray_valid
eco-bench-assert: eco-src $(BENCH_MODELS)
	$(call eco_bench_run,$(ECO_BENCH_BUILD)/assert,$(addprefix $(ECO_BENCH_SRC)/,$(BENCH_TB) tb/rasterizer_assertions.sv))

eco-test-function: eco-src
	signoff run signoff/rasterizer_eco.toml -j $(ECO_SIGNOFF_J) --only design,bench,mutants,coverage \
		--out build/signoff/eco-function

# config_ready proof on the patched copy: the proof and every cover must pass, and the bad copy must fail on
# the property itself
ECO_FORMAL := build/eco/formal
ECO_FORMAL_TASKS := prove cover bad

eco-formal: eco-src
	rm -rf $(ECO_FORMAL)
	mkdir -p $(ECO_FORMAL)
	@for task in $(ECO_FORMAL_TASKS); do \
		(cd formal/config_ready && sby -f -d $(CURDIR)/$(ECO_FORMAL)/$$task config_ready.sby $$task) \
			> $(ECO_FORMAL)/$$task.log 2>&1; \
		printf '%-6s %s\n' $$task "$$(cat $(ECO_FORMAL)/$$task/status 2>/dev/null || echo 'no status')"; \
	done
	grep -q '^PASS ' $(ECO_FORMAL)/prove/status
	grep -q 'successful proof by k-induction' $(ECO_FORMAL)/prove.log
	grep -q '^PASS ' $(ECO_FORMAL)/cover/status
	test "$$(grep -c 'summary: *reached cover statement' $(ECO_FORMAL)/cover.log)" \
		-eq "$$(grep -c ': cover (' formal/config_ready/config_ready_proof.sv)"
	grep -q '^FAIL ' $(ECO_FORMAL)/bad/status
	grep -q 'failed assertion config_ready_proof.config_ready_when_drained' $(ECO_FORMAL)/bad.log
