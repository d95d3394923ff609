include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# no metal density fill, because the flow's fill shapes are not streamed into the GDS
export USE_FILL = 0

# partition and SRAM layouts, none for the PHY, whose GDS comes with the macro at chip level
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/edge_unit/results/sky130hd/edge_unit/base/6_final.gds \
                        $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds
export GDS_ALLOW_EMPTY = serdes_phy
