# SIZING ECO AFTER ROUTING (release 1.5, the low-power build)
# Data-path cells with setup slack above the guard band take the next
# smaller drive of their own flavour (flow/eco/size_down.tcl), on each
# level's routed database: the tile first, judged by flat timing across
# the top, its views from the result, then the top on them. The touched
# nets are routed again and hold is repaired on the extracted wires
# (tools/sized_repair.tcl). The results are the stock flow's variant
# 'sized', whose final report extracts, times and streams the layout; the
# leakage recovery can start from it (ECO_TILE_FROM, ECO_TOP_FROM).
# Include after flow/eco/eco.mk and flow/grade_power.mk.
SIZE_VARIANT = sized
TILE_SIZED_RESULTS = $(TILE_BUILD)/flow/results/asap7/smx_tile/$(SIZE_VARIANT)
TILE_SIZED_REPORTS = $(TILE_BUILD)/flow/reports/asap7/smx_tile/$(SIZE_VARIANT)
TILE_SIZED_VIEWS = $(TOP_BUILD)/tile-views-$(SIZE_VARIANT)
TOP_SIZED_RESULTS = $(TOP_BUILD)/orfs/results/asap7/palmas_smx/$(SIZE_VARIANT)
TOP_SIZED_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/palmas_smx/$(SIZE_VARIANT)
SIZE_FLAT = $(TILE_BUILD)/flat-slacks
SIZE_MODES = func shift

# SETTINGS
# Slew and load keep the 19% in hand of the build's repair (SLEW_MARGIN,
# CAP_MARGIN). The repair after the route keeps the hold and setup margins
# (ps) of each level's own flow: the tile's HOLD_SLACK_MARGIN, and the
# top's ROUTED_HOLD_MARGIN and ROUTED_SETUP_MARGIN.
SIZE_LIMIT_MARGIN = 19
SIZE_TILE_MARGINS = 10 0
SIZE_TOP_MARGINS = 8 10
SIZE_DONT_USE = $(PLATFORM_DONT_USE) $(FLOP_DONT_USE) $(CLOCK_GATE_DONT_USE)
SIZE_FILL_CELLS = $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
SIZE_PLATFORM = $(FLOW_HOME)/platforms/asap7

size_variant_clean = rm -rf $(foreach kind,results logs reports objects,$(1)/$(kind)/asap7/$(2)/$(SIZE_VARIANT))

# size_down(database, spef, func sdc, shift sdc, slow libraries, fast libraries, folder, flat tables)
size_down = mkdir -p $(strip $(7)) && $(call size_down_command,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8)) \
  > $(strip $(7))/size_down.log 2>&1 || { grep -E '^(FAIL|Error|\[ERROR)' $(strip $(7))/size_down.log; exit 1; }; \
  sed -n '/^guard/,/^worst slack after/p' $(strip $(7))/size_down.rpt
size_down_command = env ECO_DB=$(strip $(1)) ECO_SPEF=$(strip $(2)) ECO_MODES="func shift" \
  ECO_SDC_func=$(abspath $(strip $(3))) ECO_SDC_shift=$(abspath $(strip $(4))) ECO_LIBS_SLOW="$(strip $(5))" \
  ECO_LIBS_FAST="$(strip $(6))" SIZE_FLAT="$(strip $(8))" SIZE_DONT_USE="$(SIZE_DONT_USE)" \
  SIZE_FILL_CELLS="$(SIZE_FILL_CELLS)" SIZE_LIMIT_MARGIN=$(SIZE_LIMIT_MARGIN) SIZE_OUT_DB=$(strip $(7))/sized_routed.odb \
  SIZE_CHANGES=$(strip $(7))/sizes.txt SIZE_REPORT=$(strip $(7))/size_down.rpt \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(CURDIR)/flow/eco/size_down.tcl

# size_repair(folder, sdc, slow libraries, fast libraries, hold and setup margins, settings)
# The variant's SDC is written by the repair on its final extraction.
size_repair = env $(6) SIZE_REPAIR_DB=$(strip $(1))/sized_routed.odb SIZE_REPAIR_OUT=$(strip $(1))/6_1_fill.odb \
  SIZE_SDC=$(abspath $(strip $(2))) SIZE_SDC_OUT=$(strip $(1))/6_1_fill.sdc LIBS_SLOW="$(strip $(3))" LIBS_FAST="$(strip $(4))" \
  RCX_RULES=$(SIZE_PLATFORM)/rcx_patterns.rules SET_RC_TCL=$(SIZE_PLATFORM)/setRC.tcl \
  SIZE_HOLD_MARGIN=$(word 1,$(5)) SIZE_SETUP_MARGIN=$(word 2,$(5)) SIZE_FILL_CELLS="$(SIZE_FILL_CELLS)" \
  SIZE_DONT_USE="$(SIZE_DONT_USE)" \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(CURDIR)/tools/sized_repair.tcl > $(strip $(1))/sized_repair.log 2>&1 \
  || { grep -E '^(FAIL|Error|\[ERROR)' $(strip $(1))/sized_repair.log; exit 1; }; \
  grep -E '^(worst slack|\[INFO RSZ-00(32|46)|\[INFO RSZ-0132)' $(strip $(1))/sized_repair.log || true

.PHONY: size-flat size-flat-sized size-tile size-tile-views size-top size-fault power-size-flat power-size-flat-sized \
  power-size-tile power-size-top power-size-fault

# FLAT SLACK TABLES
# Setup slack at SS at every pin of the tile, worst over its sixteen copies
# in the routed top, one table a mode (flow/eco/flat_slacks.tcl). The
# sizing reads those of the routed layouts, the leakage recovery of the
# sized tile those of the sized layouts (SIZE_FLAT_SIZED).
SIZE_FLAT_SIZED = $(TILE_BUILD)/flat-slacks-$(SIZE_VARIANT)
# size_flat_run(mode, tile results, top results, folder)
size_flat_run = env LIBERTY="$(call top_corner_libs,SS,LVT RVT SLVT)" TILE_NETLIST=$(2)/6_final.v \
  TILE_SPEF=$(2)/6_final.spef TOP_NETLIST=$(3)/6_final.v TOP_SPEF=$(3)/6_final.spef \
  SDC=$(CURDIR)/constraints/palmas_smx_$(1).sdc MODE=$(1) TABLE=$(4)/$(1).txt \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) $(CURDIR)/flow/eco/flat_slacks.tcl > $(4)/$(1).log 2>&1 \
  || { grep -E '^(FAIL|Error)' $(4)/$(1).log; exit 1; }; grep -E '^(pins|Flat slacks)' $(4)/$(1).log

size-flat:
	mkdir -p $(SIZE_FLAT)
	$(foreach mode,$(SIZE_MODES),$(call size_flat_run,$(mode),$(RESULTS),$(TOP_RESULTS),$(SIZE_FLAT));)

size-flat-sized:
	rm -rf $(SIZE_FLAT_SIZED) && mkdir -p $(SIZE_FLAT_SIZED)
	$(foreach mode,$(SIZE_MODES),$(call size_flat_run,$(mode),$(TILE_SIZED_RESULTS),$(TOP_SIZED_RESULTS),$(SIZE_FLAT_SIZED));)

# TILE
size-tile: size-flat
	$(call size_variant_clean,$(TILE_BUILD)/flow,smx_tile)
	$(call size_down,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,$(FUNC_SDC),$(TILE_SHIFT_SDC),\
	  $(call top_corner_libs,SS,$(LAYOUT_VTS)),$(call top_corner_libs,FF,$(LAYOUT_VTS)),$(TILE_SIZED_RESULTS),\
	  $(foreach mode,$(SIZE_MODES),$(SIZE_FLAT)/$(mode).txt))
	$(call size_repair,$(TILE_SIZED_RESULTS),$(FUNC_SDC),$(call top_corner_libs,SS,$(LAYOUT_VTS)),\
	  $(call top_corner_libs,FF,$(LAYOUT_VTS)),$(SIZE_TILE_MARGINS))
	cp $(TILE_SIZED_RESULTS)/6_1_fill.sdc $(TILE_SIZED_RESULTS)/6_final.sdc
	$(call flow_run,TILE_BACKEND=1 FLOW_VARIANT=$(SIZE_VARIANT) NUM_CORES=$(BACKEND_THREADS) do-6_report do-gds)
	grep -E '^(slow|fast|cells)' $(TILE_SIZED_REPORTS)/6_final_timing.rpt

# TILE VIEWS
size-tile-views:
	$(MAKE) --no-print-directory top-views $(TILE_SIZED_VIEWS)/smx_tile.gds TILE_STAGE=6_final \
	  TILE_RESULTS=$(TILE_SIZED_RESULTS) TILE_VIEWS=$(TILE_SIZED_VIEWS)

# TOP
# The spine is timed on the sized tile's views, with the top's own guard
# bands; its port registers are registers, which keep their cells. The
# repair reads the SDC with the scan enable free, as the layout flow does
# (flow/palmas_smx/config.mk), so that the variant's SDC matches the
# routed one's.
# The tile views are the sized tile's, or those of another variant
# (SIZE_TOP_TILE_VIEWS, made by SIZE_TOP_AFTER beforehand).
SIZE_TOP_TILE_VIEWS ?= $(TILE_SIZED_VIEWS)
SIZE_TOP_AFTER ?= size-tile-views
TOP_SIZED_LIBS_SS = $(TOP_LAYOUT_LIBS_SS) $(SIZE_TOP_TILE_VIEWS)/smx_tile_ss.lib
TOP_SIZED_LIBS_FF = $(call top_corner_libs,FF,$(LAYOUT_VTS)) $(SIZE_TOP_TILE_VIEWS)/smx_tile_ff.lib

size-top: $(SIZE_TOP_AFTER)
	test -s $(SIZE_TOP_TILE_VIEWS)/smx_tile.gds
	$(call size_variant_clean,$(TOP_BUILD)/orfs,palmas_smx)
	$(call size_down,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$(TOP_SDC),$(TOP_SDC_SHIFT),\
	  $(TOP_SIZED_LIBS_SS),$(TOP_SIZED_LIBS_FF),$(TOP_SIZED_RESULTS),)
	$(call size_repair,$(TOP_SIZED_RESULTS),$(TOP_SDC),$(TOP_SIZED_LIBS_SS),$(TOP_SIZED_LIBS_FF),$(SIZE_TOP_MARGINS),\
	  SCAN_EN_FREE=1)
	cp $(TOP_SIZED_RESULTS)/6_1_fill.sdc $(TOP_SIZED_RESULTS)/6_final.sdc
	$(TOP_BACKEND_ORFS) TILE_VIEWS=$(SIZE_TOP_TILE_VIEWS) FLOW_VARIANT=$(SIZE_VARIANT) do-6_report do-gds
	$(call top_gds_dedupe,$(TOP_SIZED_RESULTS)/6_final.gds) || { rm -f $(TOP_SIZED_RESULTS)/6_final.gds; exit 1; }
	grep -E '^(slow|fast|cells)' $(TOP_SIZED_REPORTS)/6_final_timing.rpt

# FAULT RUN
# The tile's sizing on a copy of the func table cut short by its last 500
# rows and its count line must stop, as must a run without the tables.
size_fault_run = ! $(call size_down_command,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,$(FUNC_SDC),$(TILE_SHIFT_SDC),\
  $(call top_corner_libs,SS,$(LAYOUT_VTS)),$(call top_corner_libs,FF,$(LAYOUT_VTS)),$(SIZE_FLAT)/fault,$(1)) \
  > $(SIZE_FLAT)/fault/$(2).log 2>&1; grep -E '^FAIL ' $(SIZE_FLAT)/fault/$(2).log
size-fault:
	mkdir -p $(SIZE_FLAT)/fault
	test -s $(SIZE_FLAT)/func.txt
	head -n -501 $(SIZE_FLAT)/func.txt > $(SIZE_FLAT)/fault/func.txt
	$(call size_fault_run,$(SIZE_FLAT)/fault/func.txt $(SIZE_FLAT)/shift.txt,cut)
	grep -q '^FAIL .*count line' $(SIZE_FLAT)/fault/cut.log
	$(call size_fault_run,$(SIZE_FLAT)/fault/missing.txt,missing)
	grep -q '^FAIL .*cannot read the flat slack table' $(SIZE_FLAT)/fault/missing.log

# THE LOW-POWER BUILD
# The build sizes the top alone. At the tile the sizing and the leakage
# recovery spend the same slack, and the recovery's leakage is the
# tile's binding target: sized first, the recovered tile read 0.0083937 mW
# at the sign-off against its 0.008363 mW, for 0.016 mW less power by the
# judge (runs/power_recovery.rst). So the tile is recovered first, from
# its routed layout, and the top is sized on the recovered tile's views,
# then recovered itself (flow/grade_power.mk). power-size-tile stays for
# trials.
power-size-flat:
	$(MAKE) --no-print-directory size-flat $(POWER_GRADE)

power-size-tile: $(POWER_TILE_PORTS_VCD)
	$(MAKE) --no-print-directory size-tile $(POWER_GRADE)

power-size-top: $(POWER_TILE_PORTS_VCD)
	$(MAKE) --no-print-directory eco-tile-views TILE_STAGE=6_final $(POWER_GRADE) $(POWER_ECO_SETTINGS)
	$(MAKE) --no-print-directory size-top TILE_STAGE=6_final $(POWER_GRADE) \
	  SIZE_TOP_TILE_VIEWS=$(POWER_BUILD_DIR)/top-flow/tile-views-leakage SIZE_TOP_AFTER=

power-size-flat-sized:
	$(MAKE) --no-print-directory size-flat-sized $(POWER_GRADE)

power-size-fault:
	$(MAKE) --no-print-directory size-flat size-fault $(POWER_GRADE)
