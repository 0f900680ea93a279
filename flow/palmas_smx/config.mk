TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD ?= $(PROJECT_ROOT)/build/top-flow
TILE_VIEWS ?= $(TOP_BUILD)/tile-views

# DESIGN
export DESIGN_NAME = palmas_smx
export DESIGN_NICKNAME = palmas_smx
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis; the slow corner with
# LVT and RVT is the one that placement repairs against.
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/palmas_smx.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/palmas_smx_func.sdc
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(TILE_VIEWS)/smx_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/smx_tile_ss.lib

# Flops without a scan twin stay out of repair as well. The platform sets
# this list after the design, so it must be overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# The functional SDC holds scan_en low in sign-off; the flow leaves it free.
export SCAN_EN_FREE = 1

# FLOORPLAN
# The outline is frozen since the RTL freeze (the floorplan note): die
# 391.824 x 298.890 um, spine rows 17.550 um between channels of 9.990 um.
export SPINE_ROWS_UM = 17.550
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export PIN_EDGE_KEEPOUT = 1
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_edges.tcl
export PDN_EDGE_CLEAR = 3

# PINS
# Every pin stands where release 1.1's abstract has it. The pin placer put
# a changed netlist's east pins on other tracks, which the chip's drop-in
# rule does not allow.
export PIN_LEF = $(PROJECT_ROOT)/release/1.1/palmas_smx.lef

# SCAN SWAP
# Chains are stitched by a later step; until then the scan inputs stay open.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_ENABLE_PORT = scan_en
export SCAN_CLOCK_GATES = ICGx*

# PLACEMENT
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SCAN STITCH
# Chain 2t + c runs through the tile's chain c and then through core flops
# next to tile t; chain 32 holds the pclk flops.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export TILE_SCAN_CHAINS = $(shell sed -n 's/.*TILE_SCAN_CHAINS *= *\([0-9]*\).*/\1/p' $(PROJECT_ROOT)/rtl/smx_pkg.sv)
export SCAN_PCLK_CHAIN = 32
export SCAN_NOT_LAST = first_stage
export SCAN_BAND_HEIGHT = 5.4
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CORNERS
# Placement is timed at SS alone; the clock tree and later stages time and
# repair at SS and FF with the tile's view of each corner.
ifeq ($(TOP_BACKEND),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/smx_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/smx_tile_ff.lib
endif

# CLOCK TREE
# The tree builder reads each tile's insertion delay from its view and
# starts the tile branches that much earlier. Behind each of the spine's
# clock gates a BUFx2 drove the registers, and with the gate's own slow
# edge a gated branch took up to 120 ps at SS after its leaf, so a few port
# registers came 50 ps after the mean. The tree aims at 40 ps edges at the
# register pins and uses no buffer below BUFx4, which keeps the gated
# branches even (runs/clock_tree.rst).
export CTS_ARGS = -max_skew 35 -sink_clustering_enable -repair_clock_nets -max_sink_slew 40 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
  BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
export CLOCK_PORT = clk
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export PORT_BUFFER = BUFx3_ASAP7_75t_L
export CLOCK_PORTS = clk pclk
export CLOCK_WIRE_LAYER = M5

# TIMING REPAIR AFTER THE TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC = $(PROJECT_ROOT)/constraints/palmas_smx_func.sdc
export STAGE_REPORT_TCL = $(PROJECT_ROOT)/flow/smx_tile/report_stage.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl
export ROUTE_SETUP_FLOOR = -18

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# DETAILED ROUTE
# The router gets 15 minutes; what it leaves goes to the ECO after it.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -droute_time_limit 900 -verbose 1 -drc_report_iter_step 5
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_eco.tcl

# FINISH
# The tiles' layout goes into the top's GDS; M8 and M9 get the resistance
# of the extraction rules, which the platform leaves out.
export ADDITIONAL_GDS = $(TILE_VIEWS)/smx_tile.gds
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_timing.tcl
