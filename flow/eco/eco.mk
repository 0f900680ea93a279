# LEAKAGE RECOVERY (release 1.1)
# A threshold-voltage swap on each level's routed database, run as a stage
# after that level's final stage: the tile first, its views from the result,
# then the top on those views. Release 1.0's stages and databases stay as
# they are; the ECO's results are the stock flow's variant 'leakage' beside
# them, whose final report extracts, times and streams the swapped layout.
# Include after flow/palmas_smx/top.mk.
ECO_VARIANT = leakage
TILE_ECO_RESULTS = $(TILE_BUILD)/flow/results/asap7/smx_tile/$(ECO_VARIANT)
TILE_ECO_REPORTS = $(TILE_BUILD)/flow/reports/asap7/smx_tile/$(ECO_VARIANT)
TILE_ECO_VIEWS = $(TOP_BUILD)/tile-views-$(ECO_VARIANT)
TOP_ECO_RESULTS = $(TOP_BUILD)/orfs/results/asap7/palmas_smx/$(ECO_VARIANT)
TOP_ECO_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/palmas_smx/$(ECO_VARIANT)
ECO_SCRIPT = flow/eco/vt_swap.tcl
TILE_SHIFT_SDC = constraints/smx_tile_shift.sdc

# eco_variant_clean(flow work folder, design): the variant's old results go first.
eco_variant_clean = rm -rf $(foreach kind,results logs reports objects,$(1)/$(kind)/asap7/$(2)/$(ECO_VARIANT))

# GRADES
# The 1100 grade swaps LVT to RVT. The 1250 grade's layout also holds SLVT
# cells, so it first swaps SLVT to LVT (ECO_FIRST_SWAP, into the variant's
# folder 'first') and then LVT to RVT from that result, each pass with the
# guard bands of its grade (ECO_GRADE).
ECO_GRADE ?= 1100
ECO_FIRST_SWAP ?=

# STARTING POINT
# Each level's swap starts from its routed results, or from another
# variant's (the low-power build's sized layouts, flow/eco/size_eco.mk).
# ECO_LIMIT_MARGIN keeps slew and capacitance that many percent under their
# limits where a swap changes them (0: the limits themselves).
ECO_TILE_FROM ?= $(RESULTS)
ECO_TOP_FROM ?= $(TOP_RESULTS)
ECO_LIMIT_MARGIN ?= 0
# ECO_SDC_ON_WIRES=1 reads the SDCs again once the parasitics are in, so
# that the port budgets count from the register that the final report
# picks. ECO_TILE_FLAT names a folder of flat slack tables of the tile in
# the top, one a mode, that the tile's swap must keep to the flat guard
# band (the sized tile, whose sizing took flat slack down to that band).
# Releases 1.1 and 1.2 use neither. ECO_TOP_SDC_ON_WIRES sets the first
# for the top alone: the 1250 grade's top reads its SDCs again on the wires
# from release 1.5 on (flow/grade_1250.mk), its tile does not.
ECO_SDC_ON_WIRES ?= 0
ECO_TOP_SDC_ON_WIRES ?= $(ECO_SDC_ON_WIRES)
# ECO_TOP_KEEP_PORT_CHAINS=1 keeps the chain behind each of the top's
# output ports out of its swap (flow/eco/vt_swap.tcl, PORT CHAINS): the
# 1250 grade's top from release 1.5 on.
ECO_TOP_KEEP_PORT_CHAINS ?= 0
ECO_TILE_FLAT ?=
eco_tile_flat = $(if $(ECO_TILE_FLAT),$(foreach mode,func shift,$(ECO_TILE_FLAT)/$(mode).txt))
eco_from_stamp = $(if $(filter-out $(2),$(1)),$(1)/6_final.odb)

# eco_swap(database, spef, func sdc, shift sdc, slow libraries, fast libraries, variant results, flavours, flat tables,
#   constraints on wires: 1 or 0, ECO_SDC_ON_WIRES where empty, output port chains kept: 1 or empty)
# The swapped database is the variant's 6_1_fill.odb, where its final report starts.
eco_swap = $(call eco_swap_run,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip $(5)),$(strip $(6)),$(strip $(7)),$(strip $(8)),$(strip $(9)),$(strip $(10)),$(strip $(11)))
eco_swap_run = mkdir -p $(7) && env ECO_DB=$(1) ECO_SPEF=$(2) ECO_MODES="func shift" ECO_SDC_func=$(abspath $(3)) \
  ECO_SDC_shift=$(abspath $(4)) ECO_LIBS_SLOW="$(5)" ECO_LIBS_FAST="$(6)" ECO_OUT_DB=$(7)/6_1_fill.odb \
  ECO_SWAPS=$(7)/vt_swaps.txt ECO_REPORT=$(7)/vt_swap.rpt ECO_GRADE=$(ECO_GRADE) ECO_SWAP="$(or $(8),L R)" \
  ECO_LIMIT_MARGIN=$(ECO_LIMIT_MARGIN) ECO_SDC_ON_WIRES=$(if $(10),$(10),$(ECO_SDC_ON_WIRES)) ECO_FLAT="$(9)" ECO_KEEP_PORT_CHAINS=$(or $(11),0) \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(CURDIR)/$(ECO_SCRIPT) > $(7)/vt_swap.log 2>&1 \
  || { grep -E '^(FAIL|Error|\[ERROR)' $(7)/vt_swap.log; exit 1; }; \
  sed -n '/^guard/,/^refused/p' $(7)/vt_swap.rpt

# A STEP AFTER THE TOP'S SWAP
# ECO_TOP_TRIM names a make target that edits the top's swapped database
# (the variant's 6_1_fill.odb) in place before its final report, with the
# swap's own extraction (ECO_TRIM_SPEF); ECO_TOP_TRIM_INPUTS are its
# scripts. The low-power build sets it (power-root-trim, flow/grade_power.mk).
ECO_TOP_TRIM ?=
ECO_TOP_TRIM_INPUTS ?=

# SETUP REPAIR AFTER THE SWAP
# ECO_TOP_REPAIR (target and hold guard in ps) runs flow/eco/vt_repair.tcl
# on the top's swapped database, which it writes back in place; the swap's
# own result stays as swapped.odb. The 1250 grade sets it (flow/grade_1250.mk).
ECO_TOP_REPAIR ?=
# eco_repair(variant results, spef, func sdc, shift sdc, slow libraries, fast libraries, target and hold guard)
eco_repair = cp $(strip $(1))/6_1_fill.odb $(strip $(1))/swapped.odb && env ECO_DB=$(strip $(1))/swapped.odb \
  ECO_SPEF=$(strip $(2)) ECO_MODES="func shift" ECO_SDC_func=$(abspath $(strip $(3))) ECO_SDC_shift=$(abspath $(strip $(4))) \
  ECO_LIBS_SLOW="$(strip $(5))" ECO_LIBS_FAST="$(strip $(6))" ECO_REPAIR_TARGET=$(word 1,$(7)) ECO_HOLD_GUARD=$(word 2,$(7)) \
  ECO_SDC_ON_WIRES=$(ECO_TOP_SDC_ON_WIRES) \
  ECO_OUT_DB=$(strip $(1))/6_1_fill.odb ECO_SWAPS=$(strip $(1))/vt_repairs.txt ECO_REPORT=$(strip $(1))/vt_repair.rpt \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(CURDIR)/flow/eco/vt_repair.tcl > $(strip $(1))/vt_repair.log 2>&1 \
  || { grep -E '^(FAIL|Error|\[ERROR)' $(strip $(1))/vt_repair.log; exit 1; }; cat $(strip $(1))/vt_repair.rpt

# eco_endpoints(database, spef, func sdc, shift sdc, slow libraries, fast libraries, folder)
eco_endpoints = mkdir -p $(strip $(7)) && env ECO_DB=$(strip $(1)) ECO_SPEF=$(strip $(2)) ECO_MODES="func shift" \
  ECO_SDC_func=$(abspath $(3)) ECO_SDC_shift=$(abspath $(strip $(4))) ECO_LIBS_SLOW="$(strip $(5))" \
  ECO_LIBS_FAST="$(strip $(6))" ECO_ENDPOINTS=$(strip $(7)) \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(CURDIR)/$(ECO_SCRIPT) > $(strip $(7))/endpoints.log 2>&1 \
  || { tail -5 $(strip $(7))/endpoints.log; exit 1; }

# eco_kept(results, sdc, slow libraries): where the LVT cells stayed, and why
eco_kept = env DATABASE=$(strip $(1))/6_final.odb SPEF=$(strip $(1))/6_final.spef SDC=$(abspath $(strip $(2))) \
  LIBERTY="$(strip $(3))" REPORT=$(strip $(1))/lvt_kept.rpt \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(CURDIR)/flow/eco/kept_report.tcl > $(strip $(1))/lvt_kept.log 2>&1 \
  || { tail -5 $(strip $(1))/lvt_kept.log; exit 1; }; head -8 $(strip $(1))/lvt_kept.rpt

.PHONY: eco-tile eco-tile-views eco-top eco

# TILE
$(STAMPS)/eco.sum: $(STAMPS)/finish.done FORCE
	$(call stamp,eco,$(STAMPS)/finish.sum $(ECO_SCRIPT) flow/eco/kept_report.tcl $(FUNC_SDC) $(TILE_SHIFT_SDC) \
	  $(call eco_from_stamp,$(ECO_TILE_FROM),$(RESULTS)) $(eco_tile_flat),$(ECO_FIRST_SWAP)$(filter-out 0,$(ECO_LIMIT_MARGIN))$(filter-out 0,$(ECO_SDC_ON_WIRES)))

$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	$(call eco_variant_clean,$(TILE_BUILD)/flow,smx_tile)
	$(if $(ECO_FIRST_SWAP),$(call eco_swap,$(ECO_TILE_FROM)/6_final.odb,$(ECO_TILE_FROM)/6_final.spef,$(FUNC_SDC),$(TILE_SHIFT_SDC),\
	  $(call top_corner_libs,SS,$(LAYOUT_VTS)),$(call top_corner_libs,FF,$(LAYOUT_VTS)),$(TILE_ECO_RESULTS)/first,$(ECO_FIRST_SWAP)))
	$(call eco_swap,$(if $(ECO_FIRST_SWAP),$(TILE_ECO_RESULTS)/first/6_1_fill.odb,$(ECO_TILE_FROM)/6_final.odb),\
	  $(ECO_TILE_FROM)/6_final.spef,$(FUNC_SDC),$(TILE_SHIFT_SDC),\
	  $(call top_corner_libs,SS,$(LAYOUT_VTS)),$(call top_corner_libs,FF,$(LAYOUT_VTS)),$(TILE_ECO_RESULTS),,$(eco_tile_flat))
	cp $(ECO_TILE_FROM)/6_final.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc
	$(call flow_run,TILE_BACKEND=1 FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(BACKEND_THREADS) do-6_report do-gds)
	grep -E '^(slow|fast|cells)' $(TILE_ECO_REPORTS)/6_final_timing.rpt
	$(call eco_kept,$(TILE_ECO_RESULTS),$(FUNC_SDC),$(call top_corner_libs,SS,$(LAYOUT_VTS)))
	touch $@

eco-tile: $(STAMPS)/eco.done

# TILE VIEWS
# Written from the swapped tile as release 1.0's are from the routed one,
# one corner to a session.
eco-tile-views: eco-tile
	$(MAKE) --no-print-directory top-views $(TILE_ECO_VIEWS)/smx_tile.gds TILE_STAGE=6_final \
	  TILE_RESULTS=$(TILE_ECO_RESULTS) TILE_VIEWS=$(TILE_ECO_VIEWS)

# TOP
# The top's swap times the spine with the swapped tile's views.
$(TOP_STAMPS)/eco.sum: FORCE
	$(call top_stamp,eco,$(ECO_SCRIPT) $(TOP_SDC) $(TOP_SDC_SHIFT) $(TOP_STAMPS)/finish.sum $(if $(ECO_TOP_REPAIR),flow/eco/vt_repair.tcl flow/grade_1250.mk) \
	  $(call eco_from_stamp,$(ECO_TOP_FROM),$(TOP_RESULTS)) $(ECO_TOP_TRIM_INPUTS),$(filter-out 0,$(ECO_TOP_SDC_ON_WIRES)) $(filter-out 0,$(ECO_TOP_KEEP_PORT_CHAINS)) $(ECO_TOP_TRIM))

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(ECO_TOP_FROM)/6_final.gds $(TOP_STAMPS)/eco.sum \
  $(foreach corner,$(TILE_CORNERS),$(TILE_ECO_VIEWS)/smx_tile_$(corner).lib)
	$(call eco_variant_clean,$(TOP_BUILD)/orfs,palmas_smx)
	$(if $(ECO_FIRST_SWAP),$(call eco_swap,$(ECO_TOP_FROM)/6_final.odb,$(ECO_TOP_FROM)/6_final.spef,$(TOP_SDC),$(TOP_SDC_SHIFT),\
	  $(TOP_LAYOUT_LIBS_SS) $(TILE_ECO_VIEWS)/smx_tile_ss.lib,$(call top_corner_libs,FF,$(LAYOUT_VTS)) $(TILE_ECO_VIEWS)/smx_tile_ff.lib,\
	  $(TOP_ECO_RESULTS)/first,$(ECO_FIRST_SWAP),,$(ECO_TOP_SDC_ON_WIRES),$(ECO_TOP_KEEP_PORT_CHAINS)))
	$(call eco_swap,$(if $(ECO_FIRST_SWAP),$(TOP_ECO_RESULTS)/first/6_1_fill.odb,$(ECO_TOP_FROM)/6_final.odb),\
	  $(ECO_TOP_FROM)/6_final.spef,$(TOP_SDC),$(TOP_SDC_SHIFT),\
	  $(TOP_LAYOUT_LIBS_SS) $(TILE_ECO_VIEWS)/smx_tile_ss.lib,$(call top_corner_libs,FF,$(LAYOUT_VTS)) $(TILE_ECO_VIEWS)/smx_tile_ff.lib,\
	  $(TOP_ECO_RESULTS),,,$(ECO_TOP_SDC_ON_WIRES),$(ECO_TOP_KEEP_PORT_CHAINS))
	$(if $(ECO_TOP_REPAIR),$(call eco_repair,$(TOP_ECO_RESULTS),$(ECO_TOP_FROM)/6_final.spef,$(TOP_SDC),$(TOP_SDC_SHIFT),\
	  $(TOP_LAYOUT_LIBS_SS) $(TILE_ECO_VIEWS)/smx_tile_ss.lib,$(call top_corner_libs,FF,$(LAYOUT_VTS)) $(TILE_ECO_VIEWS)/smx_tile_ff.lib,\
	  $(ECO_TOP_REPAIR)))
	$(if $(ECO_TOP_TRIM),$(MAKE) --no-print-directory $(ECO_TOP_TRIM) ECO_TRIM_DB=$(TOP_ECO_RESULTS)/6_1_fill.odb \
	  ECO_TRIM_SPEF=$(ECO_TOP_FROM)/6_final.spef)
	cp $(ECO_TOP_FROM)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb $(TILE_ECO_VIEWS)/smx_tile.gds $(TOP_FLOW_DIR)/gds_dedupe.py \
  flow/eco/kept_report.tcl
	$(TOP_BACKEND_ORFS) TILE_VIEWS=$(TILE_ECO_VIEWS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(call top_gds_dedupe,$@) || { rm -f $@; exit 1; }
	grep -E '^(slow|fast|cells)' $(TOP_ECO_REPORTS)/6_final_timing.rpt
	$(call eco_kept,$(TOP_ECO_RESULTS),$(TOP_SDC),$(TOP_LAYOUT_LIBS_SS) $(TILE_ECO_VIEWS)/smx_tile_ss.lib)

eco-top: eco-tile-views
	$(MAKE) --no-print-directory $(TOP_ECO_RESULTS)/6_final.gds TILE_STAGE=6_final

eco: eco-top

# SLICES ON THE SWAPPED TILE
slice-report-tile-leakage: $(STAMPS)/eco.done
	$(call pnr_script,flow/scripts/slice_report.tcl,$(TILE_BUILD)/slice_report_leakage.log,\
	  DATABASE=$(TILE_ECO_RESULTS)/6_final.odb $(SLICE_SETTINGS)) || { cat $(TILE_BUILD)/slice_report_leakage.log; exit 1; }
	sed -n '/^lane/,$$p' $(TILE_BUILD)/slice_report_leakage.log

# RELEASE 1.0 HAND-OFF
# make handoff writes release 1.1's views; with these settings, release
# 1.0's from the routed results, after make signoff. handoff-1.0 first runs
# the idle power check on release 1.0's netlists, whose log the hand-off
# copies.
RELEASE_1_0_HANDOFF = HANDOFF_RELEASE=1.0 HANDOFF_VARIANT=base HANDOFF_TILE_RESULTS=$(RESULTS) \
  HANDOFF_TOP_RESULTS=$(TOP_RESULTS) HANDOFF_TILE_VIEWS=$(TILE_VIEWS) \
  HANDOFF_SLICE_ROUTED_LOG=$(TILE_BUILD)/slice_report_routed.log HANDOFF_SLICE_ROUTED_TARGET=slice-report-tile-routed \
  HANDOFF_POWER_TARGET='power-ratio OWN_STAGE=routed' HANDOFF_POWER_LOG=$(CURDIR)/build/own-checks/power_ratio.log \
  HANDOFF_NETLIST_SUMS=$(CURDIR)/build/own-checks/netlists.sum HANDOFF_DIR=$(CURDIR)/build/handoff-1.0

handoff-1.0:
	$(MAKE) --no-print-directory power-ratio OWN_STAGE=routed
	$(MAKE) --no-print-directory handoff $(RELEASE_1_0_HANDOFF)

.PHONY: handoff-1.0
.PHONY: slice-report-tile-leakage

# GUARD BANDS
# The comparison that set the guard bands in the swap script: this timer's
# endpoint slacks on release 1.0's routed databases against a sign-off run
# of release 1.0's configurations (signoff run signoff/NAME.toml, after the
# layouts are built) and, for the tile, against flat timing at SS.
ECO_FLAT_ENDPOINTS ?= $(CURDIR)/build/own-checks/flat_tile_endpoints_ss.txt
ECO_SIGNOFF_TILE_TIMING ?= build/signoff/smx_tile/timing
ECO_SIGNOFF_TOP_TIMING ?= build/signoff/palmas_smx/timing

eco-guard-bands: eco-guard-bands-tile eco-guard-bands-top

eco-guard-bands-tile:
	$(MAKE) --no-print-directory flat-timing-ss OWN_STAGE=routed ENDPOINTS=$(ECO_FLAT_ENDPOINTS)
	$(call eco_endpoints,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,$(FUNC_SDC),$(TILE_SHIFT_SDC),\
	  $(call top_corner_libs,SS,$(LAYOUT_VTS)),$(call top_corner_libs,FF,$(LAYOUT_VTS)),$(TILE_BUILD)/guard-band)
	python3 scripts/guard_band.py $(TILE_BUILD)/guard-band $(ECO_SIGNOFF_TILE_TIMING) $(ECO_FLAT_ENDPOINTS)

eco-guard-bands-top:
	$(call eco_endpoints,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$(TOP_SDC),$(TOP_SDC_SHIFT),\
	  $(TOP_LAYOUT_LIBS_SS) $(TILE_VIEWS)/smx_tile_ss.lib,$(call top_corner_libs,FF,$(LAYOUT_VTS)) $(TILE_VIEWS)/smx_tile_ff.lib,\
	  $(TOP_BUILD)/guard-band)
	python3 scripts/guard_band.py $(TOP_BUILD)/guard-band $(ECO_SIGNOFF_TOP_TIMING)

.PHONY: eco-guard-bands eco-guard-bands-tile eco-guard-bands-top
