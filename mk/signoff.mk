# full rebuild to GDS with sign-off and the project's own checks; hours, so outside CI
# each check runs even when an earlier one fails, and the target fails at the end if any did

SIGNOFF_OUT := build/signoff
SIGNOFF_FULL_J ?= 8
# thread counts for the steps that run side by side with another
SIGNOFF_SIDE_J ?= 4
SIGNOFF_TOP_J ?= 8
# --record or --release, one at a time (sign-off refuses both in one run: the release compares with the record)
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt

.PHONY: signoff layouts partition-layout signoff-edge_unit signoff-rasterizer review-runs
.PHONY: signoff-top-layout signoff-partition signoff-top signoff-checks checks checks-simulation checks-timing

layouts:
	$(MAKE) --no-print-directory partition-layout
	$(MAKE) --no-print-directory rasterizer-final RASTERIZER_CORES=$(THREADS)

partition-layout:
	$(MAKE) --no-print-directory edge_unit-final EDGE_UNIT_CORES=$(THREADS)
	$(MAKE) --no-print-directory edge_unit-abstract EDGE_UNIT_CORES=$(THREADS)

signoff-edge_unit:
	signoff run signoff/edge_unit.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_J) --out $(SIGNOFF_OUT)/edge_unit

# the top's bench reads the laid-out testbench (bench.mk)
signoff-rasterizer: bench-src
	signoff run signoff/rasterizer.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_J) --out $(SIGNOFF_OUT)/rasterizer

# both levels from a clean checkout, signed off, with every own check on the top's layout
# The partition's sign-off runs beside the top's flow, and the top's beside the own checks. The partition's comes
# before the top's, which reads its report. Each branch runs its own steps one at a time (-j1), because a flow call
# that names several stages would otherwise run them at once on a free job slot.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory bench-src
	$(MAKE) --no-print-directory partition-layout || echo partition-layout >> $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory -j 2 signoff-top-layout signoff-partition
	-$(MAKE) --no-print-directory -j 2 signoff-top signoff-checks
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

signoff-top-layout:
	$(MAKE) -j1 --no-print-directory rasterizer-final RASTERIZER_CORES=$(THREADS) || echo rasterizer-final >> $(SIGNOFF_FAILED)

signoff-partition:
	$(MAKE) -j1 --no-print-directory signoff-edge_unit SIGNOFF_FULL_J=$(SIGNOFF_SIDE_J) || echo signoff-edge_unit >> $(SIGNOFF_FAILED)

signoff-top:
	$(MAKE) -j1 --no-print-directory signoff-rasterizer SIGNOFF_FULL_J=$(SIGNOFF_TOP_J) || echo signoff-rasterizer >> $(SIGNOFF_FAILED)

signoff-checks:
	@for target in checks review-runs; do \
		$(MAKE) -j1 --no-print-directory $$target || echo $$target >> $(SIGNOFF_FAILED); \
	done

# the project's own checks on the top's layout, in two streams that run side by side: the simulations with the IR
# runs that read their activity, and the timing checks with the top's views and their check against flat timing
# Every check runs even when an earlier one fails.
CHECKS_simulation := scan-shift reset-xcheck workload-sim ir
CHECKS_timing := flat-timing flat-clock phy-window utilization rasterizer-abstract top-views
CHECKS_FAILED := $(SIGNOFF_OUT)/checks_failed.txt

checks:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(CHECKS_FAILED)
	-$(MAKE) --no-print-directory -j 2 checks-simulation checks-timing
	@if [ -s $(CHECKS_FAILED) ]; then echo "checks: failed: $$(tr '\n' ' ' < $(CHECKS_FAILED))"; exit 1; fi; \
	echo "checks: every own check passed"

checks-simulation checks-timing: checks-%:
	@for check in $(CHECKS_$*); do \
		$(MAKE) --no-print-directory $$check || echo $$check >> $(CHECKS_FAILED); \
	done

# design review runs: placed table write path (R11), cells by module (R8); the PHY pin slack (R9) is in flat-timing
review-runs:
	$(MAKE) --no-print-directory rasterizer-place-paths
	grep -A3 "=== design hierarchy ===" build/edge_unit/cells_by_module.txt || { echo "review-runs: no cells by module for the partition"; exit 1; }
