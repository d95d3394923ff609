SIGNOFF_J ?= 8

.PHONY: test test-bench

# model self-checks, sign-off's lock, design, bench, mutants and coverage, and the testbench with its assertions, for
# release 1.0 and for the patched copy of release 1.1
test: model-test test-bench bench-assert eco-model-test eco-test-function eco-bench-assert

test-bench:
	signoff run signoff/rasterizer.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
