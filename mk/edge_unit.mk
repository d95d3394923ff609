EDGE_UNIT_BUILD := $(CURDIR)/build/edge_unit
EDGE_UNIT_RESULTS := $(EDGE_UNIT_BUILD)/results/sky130hd/edge_unit/base
EDGE_UNIT_STAMPS := $(EDGE_UNIT_BUILD)/stamps
EDGE_UNIT_CONFIG := $(CURDIR)/flow/edge_unit/config.mk
EDGE_UNIT_CORES ?= 6
FLOW_HOME ?= /opt/orfs/flow

EDGE_UNIT_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(EDGE_UNIT_CONFIG) WORK_HOME=$(EDGE_UNIT_BUILD) \
	NUM_CORES=$(EDGE_UNIT_CORES) TMPDIR=/tmp $(EDGE_UNIT_ORFS_ARGS)

EDGE_UNIT_RTL := rtl/common/raster_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/edge_unit/*.sv))
EDGE_UNIT_SDC ?= constraints/edge_unit_func.sdc
EDGE_UNIT_SYNTH_SETTINGS := $(EDGE_UNIT_CONFIG) flow/common/cells_by_module.tcl
EDGE_UNIT_FLOORPLAN_SETTINGS := $(EDGE_UNIT_CONFIG) flow/edge_unit/pdn.tcl flow/common/scan_swap.tcl
EDGE_UNIT_GPL_SETTINGS := $(EDGE_UNIT_CONFIG) $(addprefix flow/common/,spares.tcl spare_flops.tcl scan_stitch.tcl) \
	flow/common/pin_file.tcl flow/edge_unit/pins.txt
EDGE_UNIT_PLACE_SETTINGS := $(EDGE_UNIT_CONFIG) $(addprefix flow/common/,tie_padding.tcl place_repair.tcl spares.tcl spare_resize.tcl)

# rewrite a stage's checksum file only when a checksum differs, so make sees a new time only then
define edge_unit_checksum
	@mkdir -p $(EDGE_UNIT_STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: edge_unit-synth edge_unit-floorplan edge_unit-gpl edge_unit-place edge_unit-check edge_unit-FORCE

edge_unit-synth: $(EDGE_UNIT_STAMPS)/synth.done
edge_unit-floorplan: $(EDGE_UNIT_STAMPS)/floorplan.done
edge_unit-gpl: $(EDGE_UNIT_STAMPS)/gpl.done
edge_unit-place: $(EDGE_UNIT_STAMPS)/place.done

$(EDGE_UNIT_STAMPS)/synth.sum: edge_unit-FORCE
	$(call edge_unit_checksum,$(EDGE_UNIT_RTL) $(EDGE_UNIT_SDC) $(EDGE_UNIT_SYNTH_SETTINGS))

# 1_synth.v is the netlist that sign-off reads (its files.synth)
$(EDGE_UNIT_STAMPS)/synth.done: $(EDGE_UNIT_STAMPS)/synth.sum
	$(EDGE_UNIT_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(EDGE_UNIT_RESULTS)/1_2_yosys.v $(EDGE_UNIT_RESULTS)/1_synth.v
	LIBERTY=$(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	NETLIST=$(EDGE_UNIT_RESULTS)/1_2_yosys.v REPORT=$(EDGE_UNIT_BUILD)/cells_by_module.txt \
	DESIGN_NAME=edge_unit yosys -q -c flow/common/cells_by_module.tcl
	touch $@

$(EDGE_UNIT_STAMPS)/floorplan.sum: $(EDGE_UNIT_STAMPS)/synth.done edge_unit-FORCE
	$(call edge_unit_checksum,$(EDGE_UNIT_RESULTS)/1_2_yosys.v $(EDGE_UNIT_RESULTS)/1_synth.sdc $(EDGE_UNIT_FLOORPLAN_SETTINGS))

$(EDGE_UNIT_STAMPS)/floorplan.done: $(EDGE_UNIT_STAMPS)/floorplan.sum
	$(EDGE_UNIT_ORFS) do-floorplan
	touch $@

$(EDGE_UNIT_STAMPS)/gpl.sum: $(EDGE_UNIT_STAMPS)/floorplan.done edge_unit-FORCE
	$(call edge_unit_checksum,$(EDGE_UNIT_RESULTS)/2_floorplan.odb $(EDGE_UNIT_RESULTS)/2_floorplan.sdc $(EDGE_UNIT_GPL_SETTINGS))

$(EDGE_UNIT_STAMPS)/gpl.done: $(EDGE_UNIT_STAMPS)/gpl.sum
	$(EDGE_UNIT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(EDGE_UNIT_STAMPS)/place.sum: $(EDGE_UNIT_STAMPS)/gpl.done edge_unit-FORCE
	$(call edge_unit_checksum,$(EDGE_UNIT_RESULTS)/3_3_place_gp.odb $(EDGE_UNIT_RESULTS)/2_floorplan.sdc $(EDGE_UNIT_PLACE_SETTINGS))

$(EDGE_UNIT_STAMPS)/place.done: $(EDGE_UNIT_STAMPS)/place.sum
	$(EDGE_UNIT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# clock tree and global route read route.mk, which adds their settings to config.mk
EDGE_UNIT_ROUTE_CONFIG := $(CURDIR)/flow/edge_unit/route.mk
EDGE_UNIT_CTS_SETTINGS := $(EDGE_UNIT_ROUTE_CONFIG) $(EDGE_UNIT_CONFIG) flow/common/tie_padding.tcl \
	flow/edge_unit/clock_tree.tcl flow/edge_unit/cts_post.tcl flow/edge_unit/clock_trim.tcl flow/common/cts_repair.tcl
EDGE_UNIT_GRT_SETTINGS := $(EDGE_UNIT_ROUTE_CONFIG) $(EDGE_UNIT_CONFIG) flow/common/tie_padding.tcl \
	flow/common/grt_antennas.tcl

.PHONY: edge_unit-cts edge_unit-grt

edge_unit-cts: $(EDGE_UNIT_STAMPS)/cts.done
edge_unit-grt: $(EDGE_UNIT_STAMPS)/grt.done

# the repair hook reads the committed constraints again once the tree is built
$(EDGE_UNIT_STAMPS)/cts.sum: $(EDGE_UNIT_STAMPS)/place.done edge_unit-FORCE
	$(call edge_unit_checksum,$(EDGE_UNIT_RESULTS)/3_place.odb $(EDGE_UNIT_RESULTS)/3_place.sdc $(EDGE_UNIT_SDC) $(EDGE_UNIT_CTS_SETTINGS))

$(EDGE_UNIT_STAMPS)/cts.done: $(EDGE_UNIT_STAMPS)/cts.sum
	$(EDGE_UNIT_ORFS) DESIGN_CONFIG=$(EDGE_UNIT_ROUTE_CONFIG) do-4_1_cts do-4_cts
	touch $@

$(EDGE_UNIT_STAMPS)/grt.sum: $(EDGE_UNIT_STAMPS)/cts.done edge_unit-FORCE
	$(call edge_unit_checksum,$(EDGE_UNIT_RESULTS)/4_cts.odb $(EDGE_UNIT_RESULTS)/4_cts.sdc $(EDGE_UNIT_GRT_SETTINGS))

$(EDGE_UNIT_STAMPS)/grt.done: $(EDGE_UNIT_STAMPS)/grt.sum
	$(EDGE_UNIT_ORFS) DESIGN_CONFIG=$(EDGE_UNIT_ROUTE_CONFIG) do-5_1_grt
	touch $@

# floorplan and scan targets on the placed database (EDGE_UNIT_CHECK_STAGE=gpl for CI)
EDGE_UNIT_CHECK_STAGE ?= place
EDGE_UNIT_CHECK_ODB_place := 3_place.odb
EDGE_UNIT_CHECK_ODB_gpl := 3_3_place_gp.odb

edge_unit-check: $(EDGE_UNIT_STAMPS)/$(EDGE_UNIT_CHECK_STAGE).done
	openroad -python -exit scripts/check_floorplan.py \
		--odb $(EDGE_UNIT_RESULTS)/$(EDGE_UNIT_CHECK_ODB_$(EDGE_UNIT_CHECK_STAGE)) --synth-odb $(EDGE_UNIT_RESULTS)/1_synth.odb \
		--config $(EDGE_UNIT_CONFIG) --utilization 50 --aspect 0.5 --max-layer met4 \
		--chains 2 --max-chain 3500

# abstract views for the top, one corner per session, from the final database (EDGE_UNIT_VIEW_STAGE=3_3_place_gp
# in CI, where the partition stops after global placement)
EDGE_UNIT_VIEW_STAGE ?= 6_final
EDGE_UNIT_ABSTRACT := $(EDGE_UNIT_BUILD)/abstract
EDGE_UNIT_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
EDGE_UNIT_LIB_slow := $(EDGE_UNIT_LIBERTY)/sky130_fd_sc_hd__ss_100C_1v60.lib
EDGE_UNIT_LIB_typical := $(EDGE_UNIT_LIBERTY)/sky130_fd_sc_hd__tt_025C_1v80.lib
EDGE_UNIT_LIB_fast := $(EDGE_UNIT_LIBERTY)/sky130_fd_sc_hd__ff_n40C_1v95.lib
EDGE_UNIT_VIEW_INPUTS := $(EDGE_UNIT_RESULTS)/$(EDGE_UNIT_VIEW_STAGE).odb $(EDGE_UNIT_SDC) flow/common/write_views.tcl \
	scripts/flat_extract.tcl flow/edge_unit/clock_trim.tcl flow/edge_unit/clock_trim_routed.tcl

$(EDGE_UNIT_RESULTS)/3_3_place_gp.odb: $(EDGE_UNIT_STAMPS)/gpl.done ;
$(EDGE_UNIT_RESULTS)/3_place.odb: $(EDGE_UNIT_STAMPS)/place.done ;

.PHONY: edge_unit-abstract
edge_unit-abstract: $(EDGE_UNIT_ABSTRACT)/edge_unit.lef \
	$(foreach corner,slow typical fast,$(EDGE_UNIT_ABSTRACT)/edge_unit_$(corner).lib)

# each corner's view reads parasitics extracted with that corner's rules, as sign-off and the flat checks do
EDGE_UNIT_VIEW_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
EDGE_UNIT_VIEW_RULES_slow := $(EDGE_UNIT_VIEW_RULES).max.calibre
EDGE_UNIT_VIEW_RULES_typical := $(EDGE_UNIT_VIEW_RULES).nom.calibre
EDGE_UNIT_VIEW_RULES_fast := $(EDGE_UNIT_VIEW_RULES).min.calibre
EDGE_UNIT_VIEW_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# an unrouted stage (CI) has no wires to extract, and the view session estimates them from placement
define edge_unit_view
	mkdir -p $(EDGE_UNIT_ABSTRACT)
	rm -f $(EDGE_UNIT_ABSTRACT)/edge_unit_$(1).spef
	$(if $(filter 6_final,$(EDGE_UNIT_VIEW_STAGE)),EXTRACT_ODB=$(EDGE_UNIT_RESULTS)/$(EDGE_UNIT_VIEW_STAGE).odb \
	EXTRACT_RULES=$(EDGE_UNIT_VIEW_RULES_$(1)) EXTRACT_TECH_LEF=$(EDGE_UNIT_VIEW_TECH_LEF) \
	EXTRACT_SPEF=$(EDGE_UNIT_ABSTRACT)/edge_unit_$(1).spef \
	openroad -no_init -exit -threads 1 scripts/flat_extract.tcl > $(EDGE_UNIT_ABSTRACT)/extract_$(1).log 2>&1 \
		|| { tail -n 20 $(EDGE_UNIT_ABSTRACT)/extract_$(1).log; exit 1; })
	VIEW_ODB=$(EDGE_UNIT_RESULTS)/$(EDGE_UNIT_VIEW_STAGE).odb VIEW_SDC=$(EDGE_UNIT_SDC) \
	VIEW_SPEF=$(EDGE_UNIT_ABSTRACT)/edge_unit_$(1).spef \
	VIEW_CORNER=$(1) VIEW_LIBS=$(EDGE_UNIT_LIB_$(1)) VIEW_DIR=$(EDGE_UNIT_ABSTRACT) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd DESIGN_NAME=edge_unit \
	openroad -no_init -exit -threads $(EDGE_UNIT_CORES) flow/common/write_views.tcl
endef

# the typical session also writes the LEF
$(EDGE_UNIT_ABSTRACT)/edge_unit_typical.lib $(EDGE_UNIT_ABSTRACT)/edge_unit.lef &: $(EDGE_UNIT_VIEW_INPUTS)
	$(call edge_unit_view,typical)

$(EDGE_UNIT_ABSTRACT)/edge_unit_slow.lib: $(EDGE_UNIT_VIEW_INPUTS)
	$(call edge_unit_view,slow)

$(EDGE_UNIT_ABSTRACT)/edge_unit_fast.lib: $(EDGE_UNIT_VIEW_INPUTS)
	$(call edge_unit_view,fast)

# constraints, supplies and macros after global placement, in each mode (CI)
EDGE_UNIT_MODE_SDCS := constraints/edge_unit_func.sdc constraints/edge_unit_shift.sdc
EDGE_UNIT_GPL_LOGS = $(wildcard $(addprefix $(EDGE_UNIT_BUILD)/logs/sky130hd/edge_unit/base/,1_*.log 2_*.log 3_1_*.log 3_2_*.log 3_3_*.log))

.PHONY: edge_unit-gpl-check
edge_unit-gpl-check: $(EDGE_UNIT_STAMPS)/gpl.done
	for sdc in $(EDGE_UNIT_MODE_SDCS); do \
		CHECK_ODB=$(EDGE_UNIT_RESULTS)/3_3_place_gp.odb CHECK_SDC=$$sdc CHECK_LOGS="$(EDGE_UNIT_GPL_LOGS)" \
		CHECK_LIBS="$(EDGE_UNIT_LIB_slow)" PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
		openroad -no_init -exit -threads $(EDGE_UNIT_CORES) flow/common/check_gpl.tcl || exit 1; \
	done

# placement picture for the run record, cells shaded by module
.PHONY: edge_unit-image
edge_unit-image: $(EDGE_UNIT_STAMPS)/place.done
	IMAGE_ODB=$(EDGE_UNIT_RESULTS)/3_place.odb IMAGE_SCRIPT=flow/common/layout_image_view.tcl \
	IMAGE_GROUPS="u_setup/* g_lane* u_accumulator/* u_finish/*" IMAGE_WIDTH=460 \
	IMAGE_PNG=$(CURDIR)/runs/edge_unit/place.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -threads $(EDGE_UNIT_CORES) -exit flow/common/layout_image.tcl

# detailed route with route.mk, then fill, final report and GDS with final.mk
EDGE_UNIT_FINAL_CONFIG := $(CURDIR)/flow/edge_unit/final.mk
EDGE_UNIT_ROUTE_SETTINGS := $(EDGE_UNIT_ROUTE_CONFIG) $(EDGE_UNIT_CONFIG)
EDGE_UNIT_FINAL_SETTINGS := $(EDGE_UNIT_FINAL_CONFIG) $(EDGE_UNIT_ROUTE_CONFIG) $(EDGE_UNIT_CONFIG) \
	$(addprefix flow/common/,eco.mk eco.tcl eco_procs.tcl eco_repair.tcl) flow/edge_unit/grt_layers.tcl flow/common/tie_padding.tcl \
	scripts/flat_extract.tcl flow/edge_unit/clock_trim.tcl flow/edge_unit/clock_trim_routed.tcl

.PHONY: edge_unit-route edge_unit-final

edge_unit-route: $(EDGE_UNIT_STAMPS)/route.done
edge_unit-final: $(EDGE_UNIT_STAMPS)/final.done

$(EDGE_UNIT_STAMPS)/route.sum: $(EDGE_UNIT_STAMPS)/grt.done edge_unit-FORCE
	$(call edge_unit_checksum,$(EDGE_UNIT_RESULTS)/5_1_grt.odb $(EDGE_UNIT_RESULTS)/5_1_grt.sdc $(EDGE_UNIT_ROUTE_SETTINGS))

$(EDGE_UNIT_STAMPS)/route.done: $(EDGE_UNIT_STAMPS)/route.sum
	$(EDGE_UNIT_ORFS) DESIGN_CONFIG=$(EDGE_UNIT_ROUTE_CONFIG) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(EDGE_UNIT_STAMPS)/final.sum: $(EDGE_UNIT_STAMPS)/route.done edge_unit-FORCE
	$(call edge_unit_checksum,$(EDGE_UNIT_RESULTS)/5_route.odb $(EDGE_UNIT_RESULTS)/5_route.sdc $(EDGE_UNIT_FINAL_SETTINGS))

$(EDGE_UNIT_STAMPS)/final.done: $(EDGE_UNIT_STAMPS)/final.sum
	$(EDGE_UNIT_ORFS) DESIGN_CONFIG=$(EDGE_UNIT_FINAL_CONFIG) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

$(EDGE_UNIT_RESULTS)/6_final.odb: $(EDGE_UNIT_STAMPS)/final.done ;

# the committed pin file holds release 1.2's pins (r4); written again only by hand from a database that has them
EDGE_UNIT_PIN_FILE := flow/edge_unit/pins.txt
EDGE_UNIT_PIN_SOURCE ?= $(EDGE_UNIT_RESULTS)/6_final.odb

.PHONY: edge_unit-pin-file
edge_unit-pin-file:
	PIN_ODB=$(EDGE_UNIT_PIN_SOURCE) PIN_FILE=$(CURDIR)/$(EDGE_UNIT_PIN_FILE) PIN_TARGET=edge_unit-pin-file \
	PIN_SOURCE="the partition's layout of release 1.2 (r4)" \
	openroad -no_init -exit -threads 1 scripts/pin_file.tcl
