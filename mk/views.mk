PHY_VIEWS := views/serdes_phy
PHY_VIEW_FILES := serdes_phy.lef serdes_phy_ss.lib serdes_phy_tt.lib serdes_phy_ff.lib
VIEWS_BUILD := build/constraints/views
VIEWS_THREADS ?= 2

.PHONY: views views-check

views:
	tclsh $(PHY_VIEWS)/generate_views.tcl

# the committed views must equal the generator's, and read cleanly in openroad, sta and yosys
views-check:
	rm -rf $(VIEWS_BUILD)
	mkdir -p $(VIEWS_BUILD)
	tclsh $(PHY_VIEWS)/generate_views.tcl $(VIEWS_BUILD)
	for file in $(PHY_VIEW_FILES); do cmp $(PHY_VIEWS)/$$file $(VIEWS_BUILD)/$$file || exit 1; done
	VIEWS=$(PHY_VIEWS) openroad -threads $(VIEWS_THREADS) -no_init -exit $(PHY_VIEWS)/read_views.tcl > $(VIEWS_BUILD)/openroad.log 2>&1 \
		|| { cat $(VIEWS_BUILD)/openroad.log; exit 1; }
	for corner in ss tt ff; do echo "read_liberty $(PHY_VIEWS)/serdes_phy_$$corner.lib"; done > $(VIEWS_BUILD)/read_liberty.tcl
	sta -no_init -exit $(VIEWS_BUILD)/read_liberty.tcl > $(VIEWS_BUILD)/sta.log 2>&1 \
		|| { cat $(VIEWS_BUILD)/sta.log; exit 1; }
	for corner in ss tt ff; do \
		yosys -q -l $(VIEWS_BUILD)/yosys_$$corner.log -p "read_liberty -lib $(PHY_VIEWS)/serdes_phy_$$corner.lib; hierarchy -check" || exit 1; \
	done
	! grep -iE '^(error|warning)|\[(error|warning)' $(VIEWS_BUILD)/*.log
	@echo "views-check: serdes_phy LEF and Liberty read cleanly"
