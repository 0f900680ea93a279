# OWN CHECKS
# Flat timing, the idle power ratio, the SLVT share and the utilization,
# each with a fault run that must fail. The checks read the placed results
# by default (OWN_STAGE = placed), from which the netlists and estimated
# SPEF are written here. OWN_STAGE = routed reads the flows' final results
# with propagated clocks. Every input can also be given by name.
# Include this file after flow/palmas_smx/top.mk, or run it beside the
# Makefile: make -f Makefile -f tools/own_checks.mk TARGET
OWN_BUILD ?= $(CURDIR)/build/own-checks$(if $(filter leakage,$(OWN_STAGE)),-leakage)
OWN_THREADS ?= 3
OWN_STAGE ?= placed
OWN_SDC ?= $(CURDIR)/constraints/palmas_smx_func.sdc
OWN_PLATFORM = $(FLOW_HOME)/platforms/asap7
own_libs = $(call top_corner_libs,$(1),LVT RVT SLVT)

ifeq ($(OWN_STAGE),leakage)
OWN_TILE_DB ?= $(TILE_ECO_RESULTS)/6_final.odb
OWN_TOP_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
OWN_TILE_NETLIST ?= $(TILE_ECO_RESULTS)/6_final.v
OWN_TILE_SPEF ?= $(TILE_ECO_RESULTS)/6_final.spef
OWN_TOP_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v
OWN_TOP_SPEF ?= $(TOP_ECO_RESULTS)/6_final.spef
OWN_PROPAGATED ?= 1
OWN_PREPARE =
else ifeq ($(OWN_STAGE),routed)
OWN_TILE_DB ?= $(RESULTS)/6_final.odb
OWN_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
OWN_TILE_NETLIST ?= $(RESULTS)/6_final.v
OWN_TILE_SPEF ?= $(RESULTS)/6_final.spef
OWN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
OWN_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
OWN_PROPAGATED ?= 1
OWN_PREPARE =
else
OWN_TILE_DB ?= $(RESULTS)/3_place.odb
OWN_TOP_DB ?= $(TOP_RESULTS)/3_place.odb
OWN_TILE_NETLIST ?= $(OWN_BUILD)/smx_tile_placed.v
OWN_TILE_SPEF ?= $(OWN_BUILD)/smx_tile_placed.spef
OWN_TOP_NETLIST ?= $(OWN_BUILD)/palmas_smx_placed.v
OWN_TOP_SPEF ?= $(OWN_BUILD)/palmas_smx_placed.spef
OWN_PROPAGATED ?= 0
OWN_PREPARE = own-placed
endif

# own_run(script, log, environment)
own_run = env $(3) $(PNR_EXE) -exit -no_init -threads $(OWN_THREADS) $(1) > $(2) 2>&1
# A fault run must end on its check's own FAIL line, not on an error.
own_fault_seen = grep -E '^[A-Z].*: FAIL \(' $(1) | grep -qv 'could not run'

.PHONY: own-checks own-faults own-placed own-force flat-timing-ss flat-timing-ff power-ratio vt-share utilization \
  flat-timing-ss-fault flat-timing-ff-fault power-ratio-fault vt-share-fault utilization-fault

own-checks: flat-timing-ss flat-timing-ff power-ratio vt-share utilization

own-faults: flat-timing-ss-fault flat-timing-ff-fault power-ratio-fault vt-share-fault utilization-fault

# PLACED NETLISTS AND ESTIMATED PARASITICS
# No rule here depends on the flows' databases, so that no check starts a
# layout step. The files are written again on every run and replaced only
# when their content changes, which keeps the gate-level workload current.
# The top's netlist takes the tile as a cell of its slow view.
own_export = $(call own_run,scripts/export_placed.tcl,$(OWN_BUILD)/export_$(1).log,\
  DATABASE=$(2) LIBERTY="$(call own_libs,SS) $(3)" PLATFORM_DIR=$(OWN_PLATFORM) \
  NETLIST=$(OWN_BUILD)/$(1)_placed.v.new SPEF=$(OWN_BUILD)/$(1)_placed.spef.new) \
  || { tail -5 $(OWN_BUILD)/export_$(1).log; exit 1; }; \
  for file in $(OWN_BUILD)/$(1)_placed.v $(OWN_BUILD)/$(1)_placed.spef; do \
    cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; \
  done

own-placed:
	mkdir -p $(OWN_BUILD)
	$(call own_export,smx_tile,$(OWN_TILE_DB),)
	$(call own_export,palmas_smx,$(OWN_TOP_DB),$(TILE_VIEWS)/smx_tile_ss.lib)

# The gate-level workload runs again only when a netlist's content changes.
$(OWN_BUILD)/netlists.sum: own-force $(OWN_PREPARE)
	mkdir -p $(OWN_BUILD)
	sha256sum $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST) | cut -c1-64 > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

own-force:

OWN_DESIGN = TILE_NETLIST=$(OWN_TILE_NETLIST) TILE_SPEF=$(OWN_TILE_SPEF) \
  TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) SDC=$(OWN_SDC) \
  PROPAGATED_CLOCKS=$(OWN_PROPAGATED)

# FLAT TIMING
# Setup is judged at SS and hold at FF, one corner a run. The fault runs
# delay the east tile's clock by 300 ps in memory.
own_flat_timing = $(call own_run,scripts/flat_timing.tcl,$(OWN_BUILD)/flat_timing_$(1)$(2).log,\
  CORNER=$(1) LIBERTY="$(call own_libs,$(shell echo $(1) | tr a-z A-Z))" $(OWN_DESIGN) $(3))
OWN_TIMING_LINES = '^(annotation|registers|inside|spine to|tile to|Delayed|FAIL|Flat timing)'

flat-timing-ss flat-timing-ff: flat-timing-%: $(OWN_PREPARE)
	mkdir -p $(OWN_BUILD)
	$(call own_flat_timing,$*,,) || { grep -E $(OWN_TIMING_LINES) $(OWN_BUILD)/flat_timing_$*.log; exit 1; }
	grep -E $(OWN_TIMING_LINES) $(OWN_BUILD)/flat_timing_$*.log

flat-timing-ss-fault flat-timing-ff-fault: flat-timing-%-fault: $(OWN_PREPARE)
	mkdir -p $(OWN_BUILD)
	! $(call own_flat_timing,$*,_fault,FAULT=late_tile_clock)
	grep -E $(OWN_TIMING_LINES) $(OWN_BUILD)/flat_timing_$*_fault.log
	$(call own_fault_seen,$(OWN_BUILD)/flat_timing_$*_fault.log)

# IDLE POWER RATIO
# Both windows of the workload run, at TT. The fault run holds every clock
# gate open in the idle window.
include $(dir $(lastword $(MAKEFILE_LIST)))power.mk

# A build with a target on full-load power gives it as OWN_FULL_LOAD_MW.
OWN_FULL_LOAD_MW ?=
own_power_ratio = $(call own_run,scripts/power_ratio.tcl,$(OWN_BUILD)/power_ratio$(1).log,\
  LIBERTY="$(call own_libs,TT)" $(OWN_DESIGN) VCD=$(POWER_VCD) BENCH_LOG=$(POWER_LOG) FULL_LOAD_MW=$(OWN_FULL_LOAD_MW) $(2))
OWN_POWER_LINES = '^(busy|idle|tile|top|block|Opened|FAIL|Idle power|Full load)'

power-ratio: $(POWER_VCD)
	$(call own_power_ratio,,) || { grep -E $(OWN_POWER_LINES) $(OWN_BUILD)/power_ratio.log; exit 1; }
	grep -E $(OWN_POWER_LINES) $(OWN_BUILD)/power_ratio.log

power-ratio-fault: $(POWER_VCD)
	! $(call own_power_ratio,_fault,FAULT=gates_open)
	grep -E $(OWN_POWER_LINES) $(OWN_BUILD)/power_ratio_fault.log
	$(call own_fault_seen,$(OWN_BUILD)/power_ratio_fault.log)

# LEAKAGE RECOVERY
# The leakage of release 1.0's routed layouts and of the leakage ECO's
# (OWN_STAGE = leakage), at TT and at SS, under the same workload dump: the
# ECO changes no net, so the dump of either netlist serves both. The fault
# run compares release 1.0 with itself.
OWN_LEAKAGE_CORNERS = TT:40 SS:35
OWN_RELEASE_DESIGN = TILE_NETLIST=$(RESULTS)/6_final.v TILE_SPEF=$(RESULTS)/6_final.spef \
  TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef SDC=$(OWN_SDC)
own_leakage = $(call own_run,scripts/leakage.tcl,$(OWN_BUILD)/leakage_$(1)_$(2).log,\
  LIBERTY="$(call own_libs,$(2))" $(3) VCD=$(POWER_VCD) FIGURES=$(OWN_BUILD)/leakage_$(1)_$(2).txt) \
  || { grep -E '^(FAIL|Leakage)' $(OWN_BUILD)/leakage_$(1)_$(2).log; exit 1; }
own_leakage_compare = python3 scripts/leakage_compare.py $(foreach entry,$(OWN_LEAKAGE_CORNERS),\
  $(entry):$(OWN_BUILD)/leakage_release_$(firstword $(subst :, ,$(entry))).txt:$(OWN_BUILD)/leakage_$(1)_$(firstword $(subst :, ,$(entry))).txt)

.PHONY: leakage-ratio leakage-ratio-fault

leakage-ratio: $(POWER_VCD)
	$(if $(filter leakage,$(OWN_STAGE)),,$(error leakage-ratio needs OWN_STAGE=leakage))
	$(foreach entry,$(OWN_LEAKAGE_CORNERS),$(call own_leakage,release,$(firstword $(subst :, ,$(entry))),$(OWN_RELEASE_DESIGN));)
	$(foreach entry,$(OWN_LEAKAGE_CORNERS),$(call own_leakage,eco,$(firstword $(subst :, ,$(entry))),$(OWN_DESIGN));)
	$(call own_leakage_compare,eco) > $(OWN_BUILD)/leakage_ratio.log; status=$$?; cat $(OWN_BUILD)/leakage_ratio.log; exit $$status

leakage-ratio-fault: leakage-ratio
	! $(call own_leakage_compare,release) > $(OWN_BUILD)/leakage_ratio_fault.log
	grep -E '^(FAIL|Leakage)' $(OWN_BUILD)/leakage_ratio_fault.log
	$(call own_fault_seen,$(OWN_BUILD)/leakage_ratio_fault.log)

# SLVT SHARE
# The fault run reads a copy of the tile's netlist with every LVT and RVT
# cell turned into its SLVT twin, so that it fails whatever the mix of the
# layout (after the leakage ECO, turning the LVT cells alone gave 21.8%).
own_vt_share = $(call own_run,scripts/vt_share.tcl,$(OWN_BUILD)/vt_share$(1).log,\
  LIBERTY="$(call own_libs,TT)" TOP_NETLIST=$(OWN_TOP_NETLIST) TILE_NETLIST=$(2))
OWN_VT_LINES = '^(level|tile|top|block|FAIL|SLVT share)'

vt-share: $(OWN_PREPARE)
	mkdir -p $(OWN_BUILD)
	$(call own_vt_share,,$(OWN_TILE_NETLIST)) || { grep -E $(OWN_VT_LINES) $(OWN_BUILD)/vt_share.log; exit 1; }
	grep -E $(OWN_VT_LINES) $(OWN_BUILD)/vt_share.log

vt-share-fault: $(OWN_PREPARE)
	mkdir -p $(OWN_BUILD)
	sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(OWN_TILE_NETLIST) > $(OWN_BUILD)/smx_tile_slvt.v
	! $(call own_vt_share,_fault,$(OWN_BUILD)/smx_tile_slvt.v)
	grep -E $(OWN_VT_LINES) $(OWN_BUILD)/vt_share_fault.log
	$(call own_fault_seen,$(OWN_BUILD)/vt_share_fault.log)

# UTILIZATION
# One run a level, as the router holds one database at a time. The fault run
# moves a north tile by one site in memory.
own_utilization = $(call own_run,scripts/utilization.tcl,$(OWN_BUILD)/utilization_$(1)$(2).log,\
  LEVEL=$(1) DATABASE=$(3) $(4))
OWN_UTILIZATION_LINES = '^(pass|FAIL|Moved|Utilization)'

utilization:
	mkdir -p $(OWN_BUILD)
	$(call own_utilization,tile,,$(OWN_TILE_DB),FROZEN_OUTLINE="$(FROZEN_OUTLINE)") || { grep -E $(OWN_UTILIZATION_LINES) $(OWN_BUILD)/utilization_tile.log; exit 1; }
	grep -E $(OWN_UTILIZATION_LINES) $(OWN_BUILD)/utilization_tile.log
	$(call own_utilization,top,,$(OWN_TOP_DB),) || { grep -E $(OWN_UTILIZATION_LINES) $(OWN_BUILD)/utilization_top.log; exit 1; }
	grep -E $(OWN_UTILIZATION_LINES) $(OWN_BUILD)/utilization_top.log

utilization-fault:
	mkdir -p $(OWN_BUILD)
	! $(call own_utilization,top,_fault,$(OWN_TOP_DB),FAULT=tile)
	grep -E $(OWN_UTILIZATION_LINES) $(OWN_BUILD)/utilization_top_fault.log
	$(call own_fault_seen,$(OWN_BUILD)/utilization_top_fault.log)
