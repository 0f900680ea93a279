# The low-power build of the 1100 grade's tile (release 1.4): the 1100
# grade's settings and SDC, with release 1.1's outline and pins, and the
# clock tree, repair and recovery settings of the build below. Hooks and
# scripts are shared with the 1100 grade where nothing is said.
include $(dir $(lastword $(MAKEFILE_LIST)))../smx_tile/config.mk

# FLOORPLAN
# A drop-in for release 1.1's tile: its outline (die 47.088 x 130.680 um).
export TILE_OUTLINE = 47.088 130.680

# PINS
# Every pin stands where release 1.1's abstract has it.
export PIN_LEF = $(PROJECT_ROOT)/release/1.1/smx_tile.lef

# CLOCK TREE
# The tree is built as in the 1100 grade. Then the buffer that the tree
# builder put behind each clock gate of synthesis's goes again where it
# drives only that gate's registers, so that the gate drives its five or
# six registers itself (release 1.1 had such a buffer behind each of its
# 569 gates; runs/power_breakdown.rst). The gates' names match
# CLOCK_GATE_PATTERN; the root section gates (ROOT_CLOCK_GATES) keep their
# trees. The 1100 grade's repair after the tree follows.
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/smx_tile_power/post_cts.tcl
export GATE_BUFFERS_TCL = $(FLOW_SCRIPTS)/gate_buffers.tcl
export BASE_POST_CTS_TCL = $(TILE_HOOKS)/post_cts.tcl
export CLOCK_GATE_PATTERN = clockgate$$_*
# Where a gate's edge at its registers would come slower than 80 ps at SS
# (about 52 ps at TT, against the sign-off's 60 ps), it keeps a buffer.
export GATE_SLEW_LIMIT = 80
export GATE_REBUFFER_CELL = BUFx4_ASAP7_75t_R
# Release 1.5's netlist gates few registers (79 gates), so most of them
# hang on trees behind the section gates, which came out 13 ps later at SS
# than release 1.1's routed tile. Buffers up to BUFx12f for the trunk and a
# BUFx12f at the root bring the routed insertion back to 317.8 ps, against
# release 1.1's 313.0 ps and the window of 10 ps (runs/power_recovery.rst).
export CTS_ARGS = -max_skew 35 -sink_clustering_enable -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# REGISTERS BY CLOCK
# Placement draws each clock's registers together and keeps wires off the
# strips that carry their clocks (the router's part of tools/power_parts.tcl,
# set after the floorplan by flow/scripts/power_floorplan.tcl), so that the
# gated nets and the tree above them run shorter.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/power_floorplan.tcl
export BASE_POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POWER_PARTS_TCL = $(PROJECT_ROOT)/tools/power_parts.tcl

# REPAIR
# The stock repair, with no options of the build's (POWER_REPAIR_ARGS); the
# repair of failing paths' cells alone was tried and left setup missed
# (runs/power_recovery.rst).
export POWER_REPAIR_ARGS =
export POWER_REPAIR_ARGS_TCL = $(FLOW_SCRIPTS)/power_repair_args.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/smx_tile_power/pre_grt.tcl

# POWER PRICING
# Placement, the tree and the repairs price the power of the tile bench's
# workload at the tile's ports (tools/power_pricing.tcl; the dump is made by
# the Makefile before the floorplan).
export POWER_PRICING_TCL = $(PROJECT_ROOT)/tools/power_pricing.tcl
export POWER_TEST_VCD = $(TILE_BUILD)/tile_ports.vcd
export POWER_TEST_SCOPE = smx_tile_tb/dut
export POWER_AREA_PER_POWER = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/smx_tile_power/pre_gpl.tcl
export BASE_PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/smx_tile_power/pre_resize.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/smx_tile_power/pre_cts.tcl
export BASE_PRE_CTS_TCL = $(TILE_HOOKS)/pre_cts.tcl

# CLOCK GATES IN PAIRS
# Release 1.4 made two gates of synthesis's on the same enable, scan enable
# and clock net whose registers stood within 4 um of each other one gate of
# at most 12 registers (flow/scripts/gate_merge.tcl). Synthesis for power
# leaves no such pairs (the script stops on that), so the step is left out.
export GATE_MERGE_TCL =
export GATE_MERGE_MOST = 12
export GATE_MERGE_DISTANCE = 4
