# hand-off views of both levels for chip integration, from the final databases

HANDOFF := build/handoff
HANDOFF_JOBS ?= 4

# parasitics and netlists come from the flat timing's extraction, which also gives the typical corner with
# the kit's nominal rules
FLAT_RULES_typical ?= $(FLAT_RULES).nom.calibre
HANDOFF_CORNERS := slow typical fast
HANDOFF_SPEF := $(foreach level,edge_unit rasterizer,$(foreach corner,$(HANDOFF_CORNERS),$(FLAT_SPEF)/$(level)_$(corner).spef))
HANDOFF_NETLISTS := $(FLAT_NETLIST)/edge_unit_slow.v $(FLAT_NETLIST)/rasterizer_slow.v
HANDOFF_PARTITION_VIEWS := $(EDGE_UNIT_ABSTRACT)/edge_unit.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(EDGE_UNIT_ABSTRACT)/edge_unit_$(corner).lib)
HANDOFF_DOCS := doc/integration.rst doc/interface.rst doc/constraints.rst

.PHONY: handoff handoff-files

# the layouts are brought up to date first, in a make of their own, so that no flow stage runs beside the collection
HANDOFF_RASTERIZER_RESULTS ?= $(RASTERIZER_RESULTS)

handoff: layouts
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files

handoff-files: RASTERIZER_CORES = $(THREADS)
handoff-files: EDGE_UNIT_CORES = $(THREADS)

# flat timing is handed over with its verdict, which may be a miss, so only a session that wrote no report
# stops the hand-off
handoff-files: rasterizer-abstract $(HANDOFF_PARTITION_VIEWS) $(HANDOFF_SPEF) $(HANDOFF_NETLISTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rasterizer $(HANDOFF)/edge_unit $(HANDOFF)/serdes_phy $(HANDOFF)/doc $(HANDOFF)/flat_timing

	cp $(HANDOFF_RASTERIZER_RESULTS)/6_final.gds $(HANDOFF)/rasterizer/rasterizer.gds
	cp $(RASTERIZER_ABSTRACT)/rasterizer.lef $(HANDOFF)/rasterizer/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(RASTERIZER_ABSTRACT)/rasterizer_$(corner).lib) $(HANDOFF)/rasterizer/
	cp $(FLAT_NETLIST)/rasterizer_slow.v $(HANDOFF)/rasterizer/rasterizer.v
	cp $(foreach corner,$(HANDOFF_CORNERS),$(FLAT_SPEF)/rasterizer_$(corner).spef) $(HANDOFF)/rasterizer/
	cp constraints/rasterizer_func.sdc constraints/rasterizer_shift.sdc $(HANDOFF)/rasterizer/

	cp $(EDGE_UNIT_RESULTS)/6_final.gds $(HANDOFF)/edge_unit/edge_unit.gds
	cp $(HANDOFF_PARTITION_VIEWS) $(HANDOFF)/edge_unit/
	cp $(FLAT_NETLIST)/edge_unit_slow.v $(HANDOFF)/edge_unit/edge_unit.v
	cp $(foreach corner,$(HANDOFF_CORNERS),$(FLAT_SPEF)/edge_unit_$(corner).spef) $(HANDOFF)/edge_unit/
	cp constraints/edge_unit_func.sdc constraints/edge_unit_shift.sdc $(HANDOFF)/edge_unit/

	cp views/serdes_phy/serdes_phy.lef views/serdes_phy/serdes_phy_ss.lib views/serdes_phy/serdes_phy_tt.lib \
		views/serdes_phy/serdes_phy_ff.lib $(HANDOFF)/serdes_phy/
	cp $(HANDOFF_DOCS) $(HANDOFF)/doc/

	touch $(HANDOFF)/flat_timing/.start
	$(MAKE) --no-print-directory -k flat-timing > $(HANDOFF)/flat_timing/flat_timing.log 2>&1 || true
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		reports=$(FLAT_BUILD)/timing/$${mode}_$${corner}; \
		for report in summary setup_paths hold_paths phy_pins; do \
			if [ ! $$reports/$$report.txt -nt $(HANDOFF)/flat_timing/.start ]; then \
				echo "handoff: flat timing $$mode $$corner wrote no $$report.txt"; cat $(HANDOFF)/flat_timing/flat_timing.log; exit 1; \
			fi; \
		done; \
		mkdir -p $(HANDOFF)/flat_timing/$${mode}_$${corner}; \
		cp $$reports/*.txt $(HANDOFF)/flat_timing/$${mode}_$${corner}/; \
	done; done
	rm $(HANDOFF)/flat_timing/.start
	grep -E '^(FIGURE|PASS|FAIL)' $(HANDOFF)/flat_timing/flat_timing.log

	commit="commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', working tree modified')"; \
	cd $(HANDOFF) && { \
		echo "$$commit"; \
		find . -type f ! -name MANIFEST | sort | while read -r file; do \
			printf '%s %12d %s\n' "$$(sha256sum < $$file | cut -c1-64)" "$$(stat -c %s $$file)" "$${file#./}"; \
		done; \
	} > MANIFEST
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST) - 1)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"
