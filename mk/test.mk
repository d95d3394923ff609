SIGNOFF_J ?= 8

.PHONY: test test-bench

# model self-checks, then sign-off's lock, design, bench, mutants and coverage, the test command since the RTL freeze
test: model-test test-bench

test-bench:
	signoff run signoff/rasterizer.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
