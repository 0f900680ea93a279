# The low-power build of the 1100 grade's top (release 1.4): the 1100
# grade's settings and SDC, on release 1.1's placement and clock tree (the
# Makefile's TOP_LAYOUT_FROM names the 1100 grade's results), with the
# changes of the build from the global route on. Hooks and scripts are
# shared with the 1100 grade where nothing is said.
include $(dir $(lastword $(MAKEFILE_LIST)))../palmas_smx/config.mk

# PINS
# Every pin stands where release 1.1's abstract has it (the placement is
# release 1.1's).
export PIN_LEF = $(PROJECT_ROOT)/release/1.1/palmas_smx.lef

# BEFORE THE GLOBAL ROUTE (flow/palmas_smx_power/pre_grt.tcl)
# - The buffer that the tree builder put behind each of the spine's clock
#   gates goes where it drives only that gate's registers, so that the gate
#   drives its five or six registers itself (release 1.1 had a BUFx4 behind
#   each of its 1,090 gates; runs/power_breakdown.rst).
# - One buffer at the tree's root, of ROOT_DELAY_CELLS, gives back the
#   gate buffers' delay, so that the registers keep release 1.1's clock
#   arrival (the chip's tree is balanced to it).
# - The router's repair buffers nets into and over the tiles against noise
#   from their neighbours, which no limit of the sign-off asks for: release
#   1.1's top took 5,185 such buffers at its global route, one on nearly
#   every net into a tile. The build goes without them (tools/power_parts.tcl).
#   Slew and capacitance are repaired with 19% in hand, which covers the
#   sign-off extractor's higher reading of the long bus nets (up to 19%,
#   runs/grade_1250_correlation.rst).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/palmas_smx_power/pre_grt.tcl
export PDN_END_STACK = 5
export PDN_END_STACKS_TCL = $(PROJECT_ROOT)/flow/scripts/pdn_end_stacks.tcl
export SPINE_GEOMETRY = $(PROJECT_ROOT)/build/top-flow/orfs/objects/asap7/palmas_smx/base/spine_geometry.tcl
export BASE_PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/palmas_smx_power/repeaters.tcl
export GATE_BUFFERS_TCL = $(PROJECT_ROOT)/flow/scripts/gate_buffers.tcl
export POWER_PARTS_TCL = $(PROJECT_ROOT)/tools/power_parts.tcl
export CLOCK_GATE_PATTERN = clockgate$$_*
# Where a gate's edge at its registers would come slower than 60 ps at SS
# on the placed wires, it keeps a buffer. The routed edge reads up to 0.93
# times the placed estimate at TT, against the sign-off's 60 ps: at 80 ps
# one gate of the spine's routed top read 78.7 ps at TT, and at 70 ps, on
# the mended netlist's placement, a gate estimated at 66.0 ps read 61.5 ps.
export GATE_SLEW_LIMIT = 60
export GATE_REBUFFER_CELL = BUFx4_ASAP7_75t_R
export ROOT_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export ROOT_DELAY_CORNER = slow
export SLEW_MARGIN = 19
export CAP_MARGIN = 19

# REPEATERS ON THE LONG NETS (flow/palmas_smx_power/repeaters.tcl)
# Before the 1100 grade's own steps, the nets from the spine into the tiles'
# score and stall pins and from every tile output lose the placement's
# buffers and get repeaters by the rule of the floorplan note (section
# Repeaters on the long nets): BUFx4f every three tile columns at most, and
# drivers that are inverters or buffers sized to the repeater's drive.
# Tile 7's valid flags reach dozens of the east stage's clock gates, so a
# net with more than REPEATER_MAX_SPINE_LOADS loads in the spine counts as
# a fan-out tree and keeps its buffers.
export REPEATER_NEXT_TCL = $(TOP_FLOW_DIR)/pre_grt.tcl
export REPEATER_CELL = BUFx4f_ASAP7_75t_R
export REPEATER_SPACING = 147.744
export REPEATER_TILE_INPUTS = in_score* stall_in
export REPEATER_TILE_OUTPUTS = out_*
export REPEATER_MAX_SPINE_LOADS = 4


# AFTER DETAILED ROUTING (flow/palmas_smx_power/post_drt.tcl)
# Hold is repaired on the extracted wires to 8 ps in hand, which covers the
# sign-off's lower reading of the shortest input paths (3.5 ps on the
# build's first routed top), and setup to 7 ps: on release 1.4's recovered
# top the sign-off's extraction took at most 6.5 ps from an endpoint with
# less than 50 ps of slack (the floorplan note, section Repeaters on the
# long nets).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/palmas_smx_power/post_drt.tcl
export BASE_POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_eco.tcl
export ROUTED_HOLD_TCL = $(PROJECT_ROOT)/tools/routed_hold.tcl
export ROUTED_HOLD_MARGIN = 8
export ROUTED_SETUP_MARGIN = 7
# Slew and capacitance keep 19% in hand there too, as in the recovery: a
# hold delay cell left to drive an output port's 41 um of wire read
# 0.3214 ns of slew at the sign-off, over its 0.32 ns limit.
export ROUTED_LIMIT_MARGIN = 19
