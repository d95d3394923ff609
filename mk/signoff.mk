# full rebuild to GDS with sign-off and the project's own checks; hours, so outside CI
# each check runs even when an earlier one fails, and the target fails at the end if any did

SIGNOFF_OUT := build/signoff
SIGNOFF_FULL_J ?= 8
# --record or --release, one at a time (sign-off refuses both in one run: the release compares with the record)
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := scan-shift reset-xcheck workload-sim flat-timing flat-clock phy-window utilization ir review-runs

.PHONY: signoff layouts signoff-edge_unit signoff-rasterizer own-checks review-runs

layouts:
	$(MAKE) --no-print-directory edge_unit-final EDGE_UNIT_CORES=$(THREADS)
	$(MAKE) --no-print-directory edge_unit-abstract EDGE_UNIT_CORES=$(THREADS)
	$(MAKE) --no-print-directory rasterizer-final RASTERIZER_CORES=$(THREADS)

signoff-edge_unit:
	signoff run signoff/edge_unit.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_J) --out $(SIGNOFF_OUT)/edge_unit

signoff-rasterizer:
	signoff run signoff/rasterizer.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_J) --out $(SIGNOFF_OUT)/rasterizer

# the partition's full run comes first, since the top reads its views
signoff: layouts
	@failed=""; \
	for target in signoff-edge_unit signoff-rasterizer $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

# design review runs: placed table write path (R11), cells by module (R8); the PHY pin slack (R9) is in flat-timing
review-runs:
	$(MAKE) --no-print-directory rasterizer-place-paths
	grep -A3 "=== design hierarchy ===" build/edge_unit/cells_by_module.txt || { echo "review-runs: no cells by module for the partition"; exit 1; }
