RASTERIZER_BUILD := $(CURDIR)/build/rasterizer
RASTERIZER_RESULTS := $(RASTERIZER_BUILD)/results/sky130hd/rasterizer/base
RASTERIZER_STAMPS := $(RASTERIZER_BUILD)/stamps
RASTERIZER_CONFIG := $(CURDIR)/flow/rasterizer/config.mk
RASTERIZER_CORES ?= 6
FLOW_HOME ?= /opt/orfs/flow

RASTERIZER_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RASTERIZER_CONFIG) WORK_HOME=$(RASTERIZER_BUILD) \
	NUM_CORES=$(RASTERIZER_CORES) TMPDIR=/tmp $(RASTERIZER_ORFS_ARGS)

# the partition's abstract comes from its own flow (edge_unit-abstract) and is only read here, so a missing
# view stops the checksum rather than starting the partition's flow
RASTERIZER_PARTITION_VIEWS := $(addprefix $(CURDIR)/build/edge_unit/abstract/,edge_unit.lef edge_unit_slow.lib edge_unit_fast.lib)

SRAM_LIB_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB_COPY := $(RASTERIZER_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# run-time copies of the SRAM's and the partition's LEF with a gate area on every input, which neither has, so that
# antenna repair at the top sees the nets into them
SRAM_LEF_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LEF_COPY := $(RASTERIZER_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
PARTITION_LEF_COPY := $(RASTERIZER_BUILD)/kit/edge_unit.lef
LEF_INPUT_GATE_AREA := 0.06

$(SRAM_LEF_COPY): $(SRAM_LEF_SOURCE)
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA $(LEF_INPUT_GATE_AREA) ;' $< > $@

# the partition's copy is made in the synthesis checksum's recipe, since naming the abstract as a prerequisite would
# start the partition's flow
define partition_lef_copy
	@mkdir -p $(dir $(PARTITION_LEF_COPY))
	sed '/DIRECTION INPUT ;/a\    ANTENNAGATEAREA $(LEF_INPUT_GATE_AREA) ;' $(CURDIR)/build/edge_unit/abstract/edge_unit.lef \
		> $(PARTITION_LEF_COPY).new
	@if cmp -s $(PARTITION_LEF_COPY).new $(PARTITION_LEF_COPY); then rm $(PARTITION_LEF_COPY).new; \
		else mv $(PARTITION_LEF_COPY).new $(PARTITION_LEF_COPY); fi
endef

RASTERIZER_RTL := $(addprefix rtl/common/,raster_pkg.sv clock_gate.sv sync_2ff.sv reset_sync.sv sram_32x512.sv) \
	$(sort $(wildcard rtl/top/*.sv))
RASTERIZER_SDC ?= constraints/rasterizer_func.sdc
RASTERIZER_VIEWS := $(RASTERIZER_PARTITION_VIEWS) $(SRAM_LIB_COPY) $(SRAM_LEF_COPY) $(PARTITION_LEF_COPY) \
	$(wildcard views/serdes_phy/serdes_phy*.lef views/serdes_phy/serdes_phy_*.lib)
RASTERIZER_FLOORPLAN_SETTINGS := $(RASTERIZER_CONFIG) $(addprefix flow/rasterizer/,core_size.tcl macro_placement.tcl pdn.tcl) \
	flow/common/scan_swap.tcl
RASTERIZER_PLACE_SETTINGS := $(RASTERIZER_CONFIG) flow/rasterizer/pins.tcl flow/rasterizer/lane_unbuffer.tcl \
	$(addprefix flow/common/,spares.tcl spare_flops.tcl scan_stitch.tcl spare_resize.tcl tie_padding.tcl place_repair.tcl)

# rewrite a stage's checksum file only when a checksum differs, so make sees a new time only then
define rasterizer_checksum
	@mkdir -p $(RASTERIZER_STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: rasterizer-synth rasterizer-floorplan rasterizer-place rasterizer-check rasterizer-image rasterizer-final-image rasterizer-FORCE

rasterizer-synth: $(RASTERIZER_STAMPS)/synth.done
rasterizer-floorplan: $(RASTERIZER_STAMPS)/floorplan.done
rasterizer-place: $(RASTERIZER_STAMPS)/place.done

# the kit's SRAM Liberty less its 0.04 ns pin slew limit, which no cell meets at ss
$(SRAM_LIB_COPY): $(SRAM_LIB_SOURCE)
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(RASTERIZER_STAMPS)/synth.sum: $(SRAM_LIB_COPY) $(SRAM_LEF_COPY) rasterizer-FORCE
	$(partition_lef_copy)
	$(call rasterizer_checksum,$(RASTERIZER_RTL) $(RASTERIZER_SDC) $(RASTERIZER_VIEWS) $(RASTERIZER_CONFIG))

# 1_synth.v is the netlist that sign-off reads (its files.synth, and --early in CI)
$(RASTERIZER_STAMPS)/synth.done: $(RASTERIZER_STAMPS)/synth.sum
	$(RASTERIZER_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RASTERIZER_RESULTS)/1_2_yosys.v $(RASTERIZER_RESULTS)/1_synth.v
	touch $@

$(RASTERIZER_STAMPS)/floorplan.sum: $(RASTERIZER_STAMPS)/synth.done rasterizer-FORCE
	$(call rasterizer_checksum,$(RASTERIZER_RESULTS)/1_2_yosys.v $(RASTERIZER_RESULTS)/1_synth.sdc $(RASTERIZER_VIEWS) \
		$(RASTERIZER_FLOORPLAN_SETTINGS))

$(RASTERIZER_STAMPS)/floorplan.done: $(RASTERIZER_STAMPS)/floorplan.sum
	$(RASTERIZER_ORFS) do-floorplan
	touch $@

$(RASTERIZER_STAMPS)/place.sum: $(RASTERIZER_STAMPS)/floorplan.done rasterizer-FORCE
	$(call rasterizer_checksum,$(RASTERIZER_RESULTS)/2_floorplan.odb $(RASTERIZER_RESULTS)/2_floorplan.sdc \
		$(RASTERIZER_VIEWS) $(RASTERIZER_PLACE_SETTINGS))

$(RASTERIZER_STAMPS)/place.done: $(RASTERIZER_STAMPS)/place.sum
	$(RASTERIZER_ORFS) do-place do-3_place.sdc
	touch $@

# floorplan and scan targets on the placed database
rasterizer-check: $(RASTERIZER_STAMPS)/place.done
	openroad -python -exit scripts/check_floorplan.py \
		--odb $(RASTERIZER_RESULTS)/3_place.odb --synth-odb $(RASTERIZER_RESULTS)/1_synth.odb \
		--config $(RASTERIZER_CONFIG) --utilization 44 --aspect 0.6667 --max-layer met5 \
		--macro-orient '*=R0' --halo 'u_phy=25' \
		--chains 4 --first-chain 8 --max-chain 3500

# placement picture for the run record
rasterizer-image: $(RASTERIZER_STAMPS)/place.done
	@mkdir -p runs/rasterizer
	ODB=$(RASTERIZER_RESULTS)/3_place.odb SHAPES=$(RASTERIZER_BUILD)/place_shapes.txt \
	openroad -exit -no_init flow/rasterizer/layout_shapes.tcl
	$(PYTHON_EXE) flow/rasterizer/layout_picture.py $(RASTERIZER_BUILD)/place_shapes.txt runs/rasterizer/place.png 900

# routed picture for the README
rasterizer-final-image: $(RASTERIZER_STAMPS)/final.done
	@mkdir -p runs/rasterizer
	ODB=$(RASTERIZER_RESULTS)/6_final.odb SHAPES=$(RASTERIZER_BUILD)/final_shapes.txt \
	openroad -exit -no_init flow/rasterizer/layout_shapes.tcl
	$(PYTHON_EXE) flow/rasterizer/layout_picture.py $(RASTERIZER_BUILD)/final_shapes.txt runs/rasterizer/final.png 900

# route.mk for the clock tree and both routing stages, final.mk for fill, final report and GDS
RASTERIZER_ROUTE_CONFIG := $(CURDIR)/flow/rasterizer/route.mk
RASTERIZER_CTS_SETTINGS := $(RASTERIZER_ROUTE_CONFIG) $(RASTERIZER_CONFIG) \
	$(addprefix flow/rasterizer/,clock_detach.tcl clock_trunk.tcl cts_post.tcl) \
	$(addprefix flow/common/,tie_padding.tcl cts_repair.tcl)
RASTERIZER_GRT_SETTINGS := $(RASTERIZER_ROUTE_CONFIG) $(RASTERIZER_CONFIG) flow/common/tie_padding.tcl \
	flow/rasterizer/grt_setup.tcl \
	flow/common/grt_antennas.tcl
RASTERIZER_LATE_SETTINGS := $(RASTERIZER_ROUTE_CONFIG) $(RASTERIZER_CONFIG)
RASTERIZER_FINAL_CONFIG := $(CURDIR)/flow/rasterizer/final.mk
RASTERIZER_ECO_SETTINGS := $(addprefix flow/common/,eco.mk eco.tcl eco_procs.tcl eco_repair.tcl tie_padding.tcl) flow/rasterizer/clock_eco.tcl \
	scripts/flat_extract.tcl $(RASTERIZER_VIEWS)

.PHONY: rasterizer-cts rasterizer-grt rasterizer-route rasterizer-final

rasterizer-cts: $(RASTERIZER_STAMPS)/cts.done
rasterizer-grt: $(RASTERIZER_STAMPS)/grt.done
rasterizer-route: $(RASTERIZER_STAMPS)/route.done
rasterizer-final: $(RASTERIZER_STAMPS)/final.done

$(RASTERIZER_STAMPS)/cts.sum: $(RASTERIZER_STAMPS)/place.done rasterizer-FORCE
	$(call rasterizer_checksum,$(RASTERIZER_RESULTS)/3_place.odb $(RASTERIZER_RESULTS)/3_place.sdc $(RASTERIZER_SDC) \
		$(RASTERIZER_VIEWS) $(RASTERIZER_CTS_SETTINGS))

$(RASTERIZER_STAMPS)/cts.done: $(RASTERIZER_STAMPS)/cts.sum
	$(RASTERIZER_ORFS) DESIGN_CONFIG=$(RASTERIZER_ROUTE_CONFIG) do-4_1_cts do-4_cts
	touch $@

$(RASTERIZER_STAMPS)/grt.sum: $(RASTERIZER_STAMPS)/cts.done rasterizer-FORCE
	$(call rasterizer_checksum,$(RASTERIZER_RESULTS)/4_cts.odb $(RASTERIZER_RESULTS)/4_cts.sdc $(RASTERIZER_GRT_SETTINGS))

$(RASTERIZER_STAMPS)/grt.done: $(RASTERIZER_STAMPS)/grt.sum
	$(RASTERIZER_ORFS) DESIGN_CONFIG=$(RASTERIZER_ROUTE_CONFIG) do-5_1_grt
	touch $@

$(RASTERIZER_STAMPS)/route.sum: $(RASTERIZER_STAMPS)/grt.done rasterizer-FORCE
	$(call rasterizer_checksum,$(RASTERIZER_RESULTS)/5_1_grt.odb $(RASTERIZER_RESULTS)/5_1_grt.sdc $(RASTERIZER_LATE_SETTINGS))

$(RASTERIZER_STAMPS)/route.done: $(RASTERIZER_STAMPS)/route.sum
	$(RASTERIZER_ORFS) DESIGN_CONFIG=$(RASTERIZER_ROUTE_CONFIG) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# the GDS merge reads the partition's own GDS, the SRAM's from the kit and the PHY's outline
$(RASTERIZER_STAMPS)/final.sum: $(RASTERIZER_STAMPS)/route.done rasterizer-FORCE
	$(call rasterizer_checksum,$(RASTERIZER_RESULTS)/5_route.odb $(RASTERIZER_RESULTS)/5_route.sdc $(RASTERIZER_LATE_SETTINGS) $(RASTERIZER_FINAL_CONFIG) \
		$(RASTERIZER_ECO_SETTINGS) $(CURDIR)/build/edge_unit/results/sky130hd/edge_unit/base/6_final.gds)

$(RASTERIZER_STAMPS)/final.done: $(RASTERIZER_STAMPS)/final.sum
	$(RASTERIZER_ORFS) DESIGN_CONFIG=$(RASTERIZER_FINAL_CONFIG) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# table write path and PHY pin slack at placement, ideal clocks (design review R11 and R9)
.PHONY: rasterizer-place-paths
rasterizer-place-paths: $(RASTERIZER_STAMPS)/place.done
	$(RASTERIZER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rasterizer/placed_paths.tcl RUN_LOG_NAME_STEM=3_place_paths
	cat $(RASTERIZER_BUILD)/reports/sky130hd/rasterizer/base/3_place_paths.rpt

# the top's own views for chip integration, one corner per session, from the final database or from another one (an
# ECO's) named on the command line with its constraints and output folder
RASTERIZER_VIEW_ODB ?= $(RASTERIZER_RESULTS)/6_final.odb
RASTERIZER_VIEW_SDC ?= $(RASTERIZER_SDC)
RASTERIZER_ABSTRACT ?= $(RASTERIZER_BUILD)/abstract
RASTERIZER_VIEW_PARTITION ?= $(CURDIR)/build/edge_unit/abstract
RASTERIZER_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RASTERIZER_LIBS_slow := $(RASTERIZER_CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(RASTERIZER_ABSTRACT)/partition/edge_unit_slow.lib \
	views/serdes_phy/serdes_phy_ss.lib $(SRAM_LIB_COPY)
RASTERIZER_LIBS_typical := $(RASTERIZER_CELL_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(RASTERIZER_ABSTRACT)/partition/edge_unit_typical.lib \
	views/serdes_phy/serdes_phy_tt.lib $(SRAM_LIB_COPY)
RASTERIZER_LIBS_fast := $(RASTERIZER_CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(RASTERIZER_ABSTRACT)/partition/edge_unit_fast.lib \
	views/serdes_phy/serdes_phy_ff.lib $(SRAM_LIB_COPY)

# each corner's view reads parasitics extracted with that corner's rules, as the partition's views and flat timing do
RASTERIZER_VIEW_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RASTERIZER_VIEW_RULES_slow := $(RASTERIZER_VIEW_RULES).max.calibre
RASTERIZER_VIEW_RULES_typical := $(RASTERIZER_VIEW_RULES).nom.calibre
RASTERIZER_VIEW_RULES_fast := $(RASTERIZER_VIEW_RULES).min.calibre
RASTERIZER_VIEW_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# The session reads the partition's views written again with the same script, from the partition's layout and the
# extraction of its own views, because the partition's views in the flow have no slew on their clock pin and give
# its flops 0.024 ns too early at ss against flat timing (p7).
define rasterizer_view
	mkdir -p $(RASTERIZER_ABSTRACT)/partition
	$(call partition_view_inputs,$(1)) VIEW_STEP=slews \
	openroad -no_init -exit -threads $(RASTERIZER_CORES) flow/rasterizer/write_views.tcl
	$(call partition_view_inputs,$(1)) openroad -no_init -exit -threads $(RASTERIZER_CORES) flow/rasterizer/write_views.tcl
	EXTRACT_ODB=$(RASTERIZER_VIEW_ODB) EXTRACT_RULES=$(RASTERIZER_VIEW_RULES_$(1)) EXTRACT_TECH_LEF=$(RASTERIZER_VIEW_TECH_LEF) \
	EXTRACT_SPEF=$(RASTERIZER_ABSTRACT)/rasterizer_$(1).spef \
	openroad -no_init -exit -threads 1 scripts/flat_extract.tcl > $(RASTERIZER_ABSTRACT)/extract_$(1).log 2>&1 \
		|| { tail -n 20 $(RASTERIZER_ABSTRACT)/extract_$(1).log; exit 1; }
	$(call rasterizer_view_inputs,$(1)) VIEW_STEP=slews \
	openroad -no_init -exit -threads $(RASTERIZER_CORES) flow/rasterizer/write_views.tcl
	$(call rasterizer_view_inputs,$(1)) openroad -no_init -exit -threads $(RASTERIZER_CORES) flow/rasterizer/write_views.tcl
endef

partition_view_inputs = VIEW_ODB=$(CURDIR)/build/edge_unit/results/sky130hd/edge_unit/base/6_final.odb \
	VIEW_SDC=constraints/edge_unit_func.sdc VIEW_SPEF=$(RASTERIZER_VIEW_PARTITION)/edge_unit_$(1).spef \
	VIEW_SLEWS=$(RASTERIZER_ABSTRACT)/partition/input_slews_$(1).tcl VIEW_CORNER=$(1) \
	VIEW_LIBS="$(firstword $(RASTERIZER_LIBS_$(1)))" VIEW_DIR=$(RASTERIZER_ABSTRACT)/partition DESIGN_NAME=edge_unit

rasterizer_view_inputs = VIEW_ODB=$(RASTERIZER_VIEW_ODB) VIEW_SDC=$(RASTERIZER_VIEW_SDC) \
	VIEW_SPEF=$(RASTERIZER_ABSTRACT)/rasterizer_$(1).spef VIEW_SLEWS=$(RASTERIZER_ABSTRACT)/input_slews_$(1).tcl \
	VIEW_CORNER=$(1) VIEW_LIBS="$(RASTERIZER_LIBS_$(1))" VIEW_DIR=$(RASTERIZER_ABSTRACT) DESIGN_NAME=rasterizer

.PHONY: rasterizer-abstract
rasterizer-abstract: $(RASTERIZER_VIEW_ODB) $(SRAM_LIB_COPY)
	$(call rasterizer_view,typical)
	$(call rasterizer_view,slow)
	$(call rasterizer_view,fast)

# spare groups of both levels' final layouts for the run records and the integration notes
SPARE_RUNS ?= r7 r14
.PHONY: spare-tables
spare-tables:
	SPARE_ODB=$(EDGE_UNIT_RESULTS)/6_final.odb SPARE_TABLE=runs/edge_unit/spares_$(word 1,$(SPARE_RUNS)).csv \
	openroad -no_init -exit -threads 1 scripts/spare_table.tcl
	SPARE_ODB=$(RASTERIZER_RESULTS)/6_final.odb SPARE_TABLE=runs/rasterizer/spares_$(word 2,$(SPARE_RUNS)).csv \
	openroad -no_init -exit -threads 1 scripts/spare_table.tcl
