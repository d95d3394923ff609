# serializer PHY pin timing on the flat design of mk/flat.mk: data and valid against the PHY's window, and ready
# into the feeder, in every mode at both corners

PHY_BUILD := build/phy
PHY_JOBS ?= 4

# the PHY's own figures: its registers sit PHY_INSERTION inside the clock pin
PHY_REGISTER_SETUP ?= 1.0
PHY_REGISTER_HOLD ?= 0.3
PHY_INSERTION ?= $(FLAT_PHY_INSERTION)
PHY_READY_DELAY ?= 3.5

PHY_CLOCK_PIN ?= u_phy/clk
PHY_DATA_PINS ?= $(FLAT_PHY_PINS)
PHY_READY_PIN ?= u_phy/ready
PHY_READY_ENDPOINTS ?= u_phy_feeder/*

.PHONY: phy-window
.PHONY: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),phy-window-$(mode)-$(corner)))

phy-window:
	$(MAKE) --no-print-directory -j $(PHY_JOBS) -k \
		$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),phy-window-$(mode)-$(corner)))

# one sta session for each mode and corner; the log keeps every figure line
define phy_window_rule
phy-window-$(1)-$(2): flat-extract-$(2)
	@mkdir -p $(PHY_BUILD)/logs
	@$(call flat_inputs,$(1),$(2)) PHY_REPORTS=$(PHY_BUILD)/$(1)_$(2) \
		PHY_REGISTER_SETUP=$(PHY_REGISTER_SETUP) PHY_REGISTER_HOLD=$(PHY_REGISTER_HOLD) \
		PHY_INSERTION=$(PHY_INSERTION) PHY_READY_DELAY=$(PHY_READY_DELAY) PHY_CLOCK_PIN="$(PHY_CLOCK_PIN)" \
		PHY_DATA_PINS="$(PHY_DATA_PINS)" PHY_READY_PIN="$(PHY_READY_PIN)" PHY_READY_ENDPOINTS="$(PHY_READY_ENDPOINTS)" \
		sta -no_init -no_splash -threads 1 -exit scripts/phy_window.tcl > $(PHY_BUILD)/logs/$(1)_$(2).log 2>&1; \
		status=$$$$?; \
		grep -E '^(FIGURE|PASS|FAIL)' $(PHY_BUILD)/logs/$(1)_$(2).log || tail -n 20 $(PHY_BUILD)/logs/$(1)_$(2).log; \
		if [ $$$$status -ne 0 ] && ! grep -q '^FAIL' $(PHY_BUILD)/logs/$(1)_$(2).log; then \
			echo "FAIL phy window $(1) $(2): exit $$$$status"; fi; \
		exit $$$$status
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call phy_window_rule,$(mode),$(corner)))))
