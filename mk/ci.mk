CI_CORES ?= 6
CI_EDGE_UNIT_ODB := $(CURDIR)/build/edge_unit/results/sky130hd/edge_unit/base/3_3_place_gp.odb
CI_RASTERIZER_NETLIST := build/rasterizer/results/sky130hd/rasterizer/base/1_synth.v

.PHONY: ci-flow

ci-flow:
	$(MAKE) --no-print-directory edge_unit-gpl edge_unit-gpl-check EDGE_UNIT_CORES=$(CI_CORES)
	signoff run signoff/edge_unit.toml -j $(CI_CORES) --early $(CI_EDGE_UNIT_ODB) --out build/signoff/early_edge_unit

	# the top's synthesis reads the partition's abstract, which CI takes from the globally placed database
	$(MAKE) --no-print-directory edge_unit-abstract EDGE_UNIT_VIEW_STAGE=3_3_place_gp EDGE_UNIT_CORES=$(CI_CORES)
	$(MAKE) --no-print-directory rasterizer-synth RASTERIZER_CORES=$(CI_CORES)
	signoff run signoff/rasterizer.toml -j $(CI_CORES) --early $(CI_RASTERIZER_NETLIST) --out build/signoff/early_rasterizer

	$(MAKE) --no-print-directory edge_unit-check EDGE_UNIT_CHECK_STAGE=gpl EDGE_UNIT_CORES=$(CI_CORES)
