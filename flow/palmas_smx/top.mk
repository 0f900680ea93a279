TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD ?= $(PROJECT_ROOT)/build/top-flow
THREADS ?= 4

# INPUTS
# The tile's own text, where present, gives way to its Liberty view.
TOP_RTL ?= $(PROJECT_ROOT)/rtl/smx_pkg.sv $(PROJECT_ROOT)/rtl/smx_arith_pkg.sv \
  $(sort $(filter-out %/smx_pkg.sv %/smx_arith_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*_pkg.sv))) \
  $(sort $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
TOP_CONFIG ?= $(TOP_FLOW_DIR)/config.mk
TOP_PIN_INPUTS ?= $(PROJECT_ROOT)/release/1.1/palmas_smx.lef $(PROJECT_ROOT)/flow/scripts/pins_from_lef.tcl
TOP_SDC ?= $(PROJECT_ROOT)/constraints/palmas_smx_func.sdc
TOP_SDC_SHIFT ?= $(PROJECT_ROOT)/constraints/palmas_smx_shift.sdc

# TILE VIEWS
# Written from the tile flow's database, one corner to a session: the placed
# tile while the top is placed, the routed one (TILE_STAGE=6_final, with its
# extracted parasitics and clock tree) for the top's own layout to GDS.
TILE_STAGE ?= 3_place
TILE_RESULTS ?= $(PROJECT_ROOT)/build/tile/flow/results/asap7/smx_tile/base
TILE_DB ?= $(TILE_RESULTS)/$(TILE_STAGE).odb
TILE_SPEF ?= $(if $(filter 6_final,$(TILE_STAGE)),$(TILE_RESULTS)/6_final.spef)
TILE_GDS ?= $(TILE_RESULTS)/6_final.gds
TILE_SDC ?= $(PROJECT_ROOT)/constraints/smx_tile_func.sdc
TILE_VIEWS ?= $(TOP_BUILD)/tile-views
TILE_CORNERS ?= ss ff tt

# LIBRARIES
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
top_corner_libs = $(foreach vt,$(2),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
# Synthesis maps to LVT and RVT; the layout may use the flavours of its grade.
LAYOUT_VTS ?= LVT RVT
TOP_LIBS_SS := $(call top_corner_libs,SS,LVT RVT)
TOP_LAYOUT_LIBS_SS := $(call top_corner_libs,SS,$(LAYOUT_VTS))
TOP_CELL_LEFS := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
TOP_TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef

# OUTPUTS
TOP_NETLIST := $(TOP_BUILD)/synth/palmas_smx.v
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/palmas_smx/base
TOP_PLACED_DEF := $(TOP_BUILD)/palmas_smx_placed.def
TOP_EARLY ?= $(PROJECT_ROOT)/build/signoff-early-top
SIGNOFF_TOP ?= signoff/palmas_smx.toml

# RULES
include $(PROJECT_ROOT)/tools/flow_top.mk
include $(PROJECT_ROOT)/tools/equiv_top.mk
