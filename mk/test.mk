SIGNOFF_J ?= 8

.PHONY: test test-bench

# model self-checks, sign-off's lock, design, bench, mutants and coverage, the testbench with its assertions and the
# config_ready proof
test: model-test test-bench bench-assert formal

test-bench: bench-src
	signoff run signoff/rasterizer.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
