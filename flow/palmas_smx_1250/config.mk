# The 1250 grade of the top: the 1100 grade's settings, with the grade's
# SDC and the threshold voltages that its layout may use (LAYOUT_VTS, from
# the Makefile). Hooks and scripts are shared.
include $(dir $(lastword $(MAKEFILE_LIST)))../palmas_smx/config.mk

# DESIGN
export SDC_FILE = $(PROJECT_ROOT)/constraints/palmas_smx_1250_func.sdc
export TOP_SDC = $(PROJECT_ROOT)/constraints/palmas_smx_1250_func.sdc
export ASAP7_USE_VT = RVT $(filter-out RVT,$(LAYOUT_VTS))

# POWER
# At 800 ps the rails at the ends of the spine dropped the most (2.97% at
# the west end), 80% of it along the 14.3 um of rail from the first inner
# stack of their net to the die edge. A stack 5 um from each edge shortens
# that run (runs/grade_1250_grid.rst).
export PDN_END_STACK = 5

# PINS
# Every pin stands where release 1.1's abstract has it.
export PIN_LEF = $(PROJECT_ROOT)/release/1.1/palmas_smx.lef
