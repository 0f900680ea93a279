# The 1250 grade of the tile: the 1100 grade's settings, with the grade's
# SDC and the threshold voltages that its layout may use (LAYOUT_VTS, from
# the Makefile). Hooks and scripts are shared.
include $(dir $(lastword $(MAKEFILE_LIST)))../smx_tile/config.mk

# DESIGN
export SDC_FILE = $(PROJECT_ROOT)/constraints/smx_tile_1250_func.sdc
export TILE_SDC = $(PROJECT_ROOT)/constraints/smx_tile_1250_func.sdc
export ASAP7_USE_VT = RVT $(filter-out RVT,$(LAYOUT_VTS))

# FLOORPLAN
# The grade is a drop-in for release 1.1's tile, so it keeps that outline
# (die 47.088 x 130.680 um) instead of the one its cell area gives.
export TILE_OUTLINE = 47.088 130.680

# PINS
# Every pin stands where release 1.1's abstract has it.
export PIN_LEF = $(PROJECT_ROOT)/release/1.1/smx_tile.lef
