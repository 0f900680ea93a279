# HAND-OFF
# make handoff writes the views of both levels from the routed results into
# HANDOFF_DIR, reads every file back, and lists them in MANIFEST.txt. The
# folder is written afresh on each run, so that every file comes from one
# commit. No rule here leads into the flows: a missing input stops the
# target rather than starting a layout stage. Include this file after
# tools/own_checks.mk.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
# The release whose views are written: release 1.1's, the leakage ECO's
# results, by default; release 1.0's, the routed ones, with the settings of
# RELEASE_1_0_HANDOFF (flow/eco/eco.mk).
HANDOFF_RELEASE ?= 1.6
HANDOFF_GRADE ?= 1100
HANDOFF_BUILD ?= release
HANDOFF_VARIANT ?= $(ECO_VARIANT)
HANDOFF_TILE_RESULTS ?= $(TILE_ECO_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
HANDOFF_TILE_VIEWS ?= $(TILE_ECO_VIEWS)
HANDOFF_SLICE_ROUTED_TARGET ?= slice-report-tile-leakage
HANDOFF_SLICE_ROUTED_LOG ?= $(TILE_BUILD)/slice_report_leakage.log
HANDOFF_POWER_TARGET ?= power-ratio OWN_STAGE=leakage
HANDOFF_POWER_LOG ?= $(CURDIR)/build/own-checks-leakage/power_ratio.log
HANDOFF_NETLIST_SUMS ?= $(CURDIR)/build/own-checks-leakage/netlists.sum
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_CHECKS = $(HANDOFF_WORK)/checks
HANDOFF_TILE = $(HANDOFF_DIR)/smx_tile
HANDOFF_TOP = $(HANDOFF_DIR)/palmas_smx
HANDOFF_FLOW = $(CURDIR)/flow/handoff
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_RC_RULES = $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_TILE_SHIFT_SDC = $(CURDIR)/constraints/smx_tile_shift.sdc
HANDOFF_TILE_COUNT = $(shell sed -n 's/.*TILES *= *\([0-9]*\).*/\1/p' $(RTL_DIR)/smx_pkg.sv | head -1)
HANDOFF_LAYOUT_EXE = openroad
HANDOFF_TIMER_EXE = sta

# handoff_libs(corner): the kit's libraries of the layout's flavours at ss or ff
handoff_libs = $(call top_corner_libs,$(if $(filter ss,$(1)),SS,FF),$(LAYOUT_VTS))
handoff_need = @for file in $(1); do test -s $$file || { echo "hand-off: missing $$file"; exit 1; }; done
# handoff_run(log, command): the command's log is shown when it fails
handoff_run = $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

HANDOFF_VIEWS = .gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc
HANDOFF_TILE_FILES = $(addprefix $(HANDOFF_TILE)/smx_tile,$(HANDOFF_VIEWS))
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/palmas_smx,$(HANDOFF_VIEWS))
HANDOFF_REPORTS = $(HANDOFF_TILE)/smx_tile_slice_placed.txt $(HANDOFF_TILE)/smx_tile_slice_routed.txt \
  $(HANDOFF_TOP)/palmas_smx_idle_power.txt

.PHONY: handoff handoff-tile handoff-top handoff-reports handoff-read-back handoff-fault

# The manifest notes a level whose view logs carry the router's LPN-0006
# (write_timing_model leaves out exceptions with -through or -to).
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j 1 handoff-tile handoff-top handoff-reports
	$(MAKE) --no-print-directory -j 1 -k handoff-read-back
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --checks $(HANDOFF_CHECKS) \
	  --built handoff-tile $(HANDOFF_TILE_FILES) --built handoff-top $(HANDOFF_TOP_FILES) \
	  --built handoff-reports $(HANDOFF_REPORTS) --rc-rules $(HANDOFF_RC_RULES) \
	  --input 'routed tile=$(HANDOFF_TILE_RESULTS)' --input 'routed top=$(HANDOFF_TOP_RESULTS)' \
	  --input "top's tile views=$(HANDOFF_TILE_VIEWS)" --release $(HANDOFF_RELEASE) --variant $(HANDOFF_VARIANT) \
	  --grade $(HANDOFF_GRADE) --build $(HANDOFF_BUILD) \
	  --input 'placed slice report=$(HANDOFF_SLICE_PLACED_LOG)' \
	  --input 'routed slice report=$(HANDOFF_SLICE_ROUTED_LOG)' --input 'idle power=$(HANDOFF_POWER_LOG)' \
	  $$(for level in smx_tile palmas_smx; do \
	    grep -q 'LPN-0006' $(HANDOFF_WORK)/$${level}_ss.log $(HANDOFF_WORK)/$${level}_ff.log && echo "--exceptions-left-out $$level"; \
	  done)

# SDC
# handoff_sdc(database, SS libraries, FF libraries, SPEF, project SDC, output)
handoff_sdc = $(call handoff_run,$(HANDOFF_WORK)/$(notdir $(basename $(strip $(6)))).log,\
  env DATABASE=$(strip $(1)) LIBS_SS="$(2)" LIBS_FF="$(3)" SPEF=$(strip $(4)) SDC=$(strip $(5)) OUT=$(strip $(6)) \
  $(PNR_EXE) -no_init -exit -threads $(THREADS) $(HANDOFF_FLOW)/write_sdc.tcl)

# TILE
# The views come from the script that writes the top's tile views, so the
# two can be compared in the read-back.
handoff_tile_view = $(call handoff_run,$(HANDOFF_WORK)/smx_tile_$(1).log,\
  env PLATFORM_DIR=$(HANDOFF_PLATFORM) TILE_DB=$(HANDOFF_TILE_RESULTS)/6_final.odb TILE_VIEW_SDC=$(HANDOFF_WORK)/smx_tile_view.sdc \
  TILE_VIEW_LIBS="$(call handoff_libs,$(1))" TILE_VIEW_CORNER=$(1) TILE_VIEW_LIB=$(HANDOFF_TILE)/smx_tile_$(1).lib \
  TILE_VIEW_LEF=$(HANDOFF_TILE)/smx_tile.lef TILE_SPEF=$(HANDOFF_TILE_RESULTS)/6_final.spef \
  $(PNR_EXE) -threads $(THREADS) -exit $(TOP_FLOW_DIR)/tile_views.tcl)

handoff-tile:
	$(call handoff_need,$(addprefix $(HANDOFF_TILE_RESULTS)/6_final,.odb .spef .v .gds))
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_WORK)
	grep -v set_driving_cell $(TILE_SDC) > $(HANDOFF_WORK)/smx_tile_view.sdc
	$(call handoff_tile_view,ss)
	$(call handoff_tile_view,ff)
	$(call handoff_sdc,$(HANDOFF_TILE_RESULTS)/6_final.odb,$(call handoff_libs,ss),$(call handoff_libs,ff),\
	  $(HANDOFF_TILE_RESULTS)/6_final.spef,$(TILE_SDC),$(HANDOFF_TILE)/smx_tile_func.sdc)
	$(call handoff_sdc,$(HANDOFF_TILE_RESULTS)/6_final.odb,$(call handoff_libs,ss),$(call handoff_libs,ff),\
	  $(HANDOFF_TILE_RESULTS)/6_final.spef,$(HANDOFF_TILE_SHIFT_SDC),$(HANDOFF_TILE)/smx_tile_shift.sdc)
	cp $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_TILE)/smx_tile.gds
	cp $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF_TILE)/smx_tile.v
	cp $(HANDOFF_TILE_RESULTS)/6_final.spef $(HANDOFF_TILE)/smx_tile_ss.spef
	cp $(HANDOFF_TILE_RESULTS)/6_final.spef $(HANDOFF_TILE)/smx_tile_ff.spef

# TOP
# The top's views are written on the tile views that its layout used,
# which must come from the routed tile.
handoff_top_view = $(call handoff_run,$(HANDOFF_WORK)/palmas_smx_$(1).log,\
  env VIEW_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEW_LIBS="$(call handoff_libs,$(1)) $(HANDOFF_TILE_VIEWS)/smx_tile_$(1).lib" \
  VIEW_SDC=$(HANDOFF_WORK)/palmas_smx_view.sdc VIEW_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef VIEW_CORNER=$(1) \
  VIEW_LIB=$(HANDOFF_TOP)/palmas_smx_$(1).lib VIEW_LEF=$(2) \
  $(PNR_EXE) -no_init -threads $(THREADS) -exit $(HANDOFF_FLOW)/top_views.tcl)

handoff-top:
	$(call handoff_need,$(addprefix $(HANDOFF_TOP_RESULTS)/6_final,.odb .spef .v .gds) \
	  $(HANDOFF_TILE_VIEWS)/smx_tile_ss.lib $(HANDOFF_TILE_VIEWS)/smx_tile_ff.lib $(HANDOFF_TILE_VIEWS)/source.txt)
	grep -q '/6_final\.odb ' $(HANDOFF_TILE_VIEWS)/source.txt \
	  || { echo "hand-off: the tile views in $(HANDOFF_TILE_VIEWS) are not from the routed tile"; exit 1; }
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	grep -v set_driving_cell $(TOP_SDC) > $(HANDOFF_WORK)/palmas_smx_view.sdc
	$(call handoff_top_view,ss,$(HANDOFF_TOP)/palmas_smx.lef)
	$(call handoff_top_view,ff,)
	$(call handoff_sdc,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(call handoff_libs,ss) $(HANDOFF_TILE_VIEWS)/smx_tile_ss.lib,\
	  $(call handoff_libs,ff) $(HANDOFF_TILE_VIEWS)/smx_tile_ff.lib,$(HANDOFF_TOP_RESULTS)/6_final.spef,$(TOP_SDC),$(HANDOFF_TOP)/palmas_smx_func.sdc)
	$(call handoff_sdc,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(call handoff_libs,ss) $(HANDOFF_TILE_VIEWS)/smx_tile_ss.lib,\
	  $(call handoff_libs,ff) $(HANDOFF_TILE_VIEWS)/smx_tile_ff.lib,$(HANDOFF_TOP_RESULTS)/6_final.spef,$(TOP_SDC_SHIFT),$(HANDOFF_TOP)/palmas_smx_shift.sdc)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/palmas_smx.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP)/palmas_smx.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_TOP)/palmas_smx_ss.spef
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_TOP)/palmas_smx_ff.spef

# REPORTS
# Each report is copied from the log of its own target, which must have
# passed on the handed-off design: the slice reports on the tile's
# databases, the idle power on netlists of the same content.
HANDOFF_SLICE_PLACED_LOG ?= $(TILE_BUILD)/slice_report_place.log

handoff-reports:
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_CHECKS)
	rm -f $(HANDOFF_CHECKS)/reports.txt
	python3 scripts/handoff_report.py --log $(HANDOFF_SLICE_PLACED_LOG) --target slice-report-tile \
	  --pass-line '^Slice report: PASS' --start '^lane' --database $(RESULTS)/3_place.odb \
	  --out $(HANDOFF_TILE)/smx_tile_slice_placed.txt --result $(HANDOFF_CHECKS)/reports.txt
	python3 scripts/handoff_report.py --log $(HANDOFF_SLICE_ROUTED_LOG) --target $(HANDOFF_SLICE_ROUTED_TARGET) \
	  --pass-line '^Slice report: PASS' --start '^lane' --database $(HANDOFF_TILE_RESULTS)/6_final.odb \
	  --out $(HANDOFF_TILE)/smx_tile_slice_routed.txt --result $(HANDOFF_CHECKS)/reports.txt
	python3 scripts/handoff_report.py --log $(HANDOFF_POWER_LOG) --target '$(HANDOFF_POWER_TARGET)' \
	  --pass-line '^Idle power ratio: PASS' --start '^busy ' \
	  --sums $(HANDOFF_NETLIST_SUMS) --sums-of $(HANDOFF_TILE)/smx_tile.v $(HANDOFF_TOP)/palmas_smx.v \
	  --named '^read .*/smx_tile/$(HANDOFF_VARIANT)/6_final\.spef ' --named '^read .*/palmas_smx/$(HANDOFF_VARIANT)/6_final\.spef ' \
	  --out $(HANDOFF_TOP)/palmas_smx_idle_power.txt --result $(HANDOFF_CHECKS)/reports.txt

# READ-BACK
# Liberty and LEF in the layout tool, the netlist, SPEF and SDC of each mode
# in the timer, and the GDS in KLayout. Every one runs, and the target
# fails if any of them failed (run it with -k).
HANDOFF_READ_BACKS = $(foreach level,smx_tile palmas_smx,handoff-views-$(level) handoff-gds-$(level) \
  handoff-timing-$(level)-func handoff-timing-$(level)-shift)

handoff-read-back: $(HANDOFF_READ_BACKS)
	@echo "Hand-off read-back: PASS"

handoff_views = $(call handoff_run,$(HANDOFF_WORK)/read_back_$(1)_views.log,\
  env LEVEL=$(1) TECH_LEF=$(HANDOFF_TECH_LEF) LEF=$(2)/$(1).lef LIBERTY_SS=$(2)/$(1)_ss.lib LIBERTY_FF=$(2)/$(1)_ff.lib \
  REFERENCE_SS=$(3) REFERENCE_FF=$(4) RESULT=$(HANDOFF_CHECKS)/$(1)_views.txt \
  $(HANDOFF_LAYOUT_EXE) -no_init -exit scripts/handoff_views.tcl)

handoff-views-smx_tile:
	mkdir -p $(HANDOFF_CHECKS) && rm -f $(HANDOFF_CHECKS)/smx_tile_views.txt
	$(call handoff_views,smx_tile,$(HANDOFF_TILE),$(HANDOFF_TILE_VIEWS)/smx_tile_ss.lib,$(HANDOFF_TILE_VIEWS)/smx_tile_ff.lib)

handoff-views-palmas_smx:
	mkdir -p $(HANDOFF_CHECKS) && rm -f $(HANDOFF_CHECKS)/palmas_smx_views.txt
	$(call handoff_views,palmas_smx,$(HANDOFF_TOP),,)

# handoff_timing(level, folder, mode, extra SS libraries, extra FF libraries)
handoff_timing = $(call handoff_run,$(HANDOFF_WORK)/read_back_$(1)_$(3).log,\
  env LEVEL=$(1) MODE=$(3) LIBS_SS="$(call handoff_libs,ss) $(4)" LIBS_FF="$(call handoff_libs,ff) $(5)" \
  NETLIST=$(2)/$(1).v SPEF_SS=$(2)/$(1)_ss.spef SPEF_FF=$(2)/$(1)_ff.spef SDC=$(2)/$(1)_$(3).sdc \
  RESULT=$(HANDOFF_CHECKS)/$(1)_$(3).txt \
  $(HANDOFF_TIMER_EXE) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_timing.tcl)

handoff-timing-smx_tile-%:
	mkdir -p $(HANDOFF_CHECKS) && rm -f $(HANDOFF_CHECKS)/smx_tile_$*.txt
	$(call handoff_timing,smx_tile,$(HANDOFF_TILE),$*,,)

# The top links the tile as the handed-off views of each corner.
handoff-timing-palmas_smx-%:
	mkdir -p $(HANDOFF_CHECKS) && rm -f $(HANDOFF_CHECKS)/palmas_smx_$*.txt
	$(call handoff_timing,palmas_smx,$(HANDOFF_TOP),$*,$(HANDOFF_TILE)/smx_tile_ss.lib,$(HANDOFF_TILE)/smx_tile_ff.lib)

handoff_gds = $(call handoff_run,$(HANDOFF_WORK)/read_back_$(1)_gds.log,\
  $(PYTHON_EXE) scripts/handoff_gds.py --gds $(2)/$(1).gds --top $(1) --result $(HANDOFF_CHECKS)/$(1)_gds.txt $(3))

handoff-gds-smx_tile:
	$(if $(PYTHON_EXE),,$(error PYTHON_EXE must name a Python with the klayout module))
	mkdir -p $(HANDOFF_CHECKS) && rm -f $(HANDOFF_CHECKS)/smx_tile_gds.txt
	$(call handoff_gds,smx_tile,$(HANDOFF_TILE),)

# The top's GDS must hold the tile's layout, merged by the flow.
handoff-gds-palmas_smx:
	$(if $(PYTHON_EXE),,$(error PYTHON_EXE must name a Python with the klayout module))
	mkdir -p $(HANDOFF_CHECKS) && rm -f $(HANDOFF_CHECKS)/palmas_smx_gds.txt
	$(call handoff_gds,palmas_smx,$(HANDOFF_TOP),--macro smx_tile --macro-gds $(HANDOFF_TILE)/smx_tile.gds \
	  --macro-count $(HANDOFF_TILE_COUNT))

# READ-BACK FAULTS
# Three bad files, each of which its read-back must refuse with its own FAIL
# line: the tile's SS Liberty cut in half, its GDS cut in half, and its
# functional SDC with a source line added. Run after make handoff.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-fault:
	$(call handoff_need,$(HANDOFF_TILE_FILES))
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/smx_tile $(HANDOFF_FAULT)/checks
	cp $(HANDOFF_TILE)/smx_tile.lef $(HANDOFF_TILE)/smx_tile_ff.lib $(HANDOFF_TILE)/smx_tile.v \
	  $(HANDOFF_TILE)/smx_tile_ss.spef $(HANDOFF_TILE)/smx_tile_ff.spef $(HANDOFF_FAULT)/smx_tile/
	head -n $$(( $$(wc -l < $(HANDOFF_TILE)/smx_tile_ss.lib) / 2 )) $(HANDOFF_TILE)/smx_tile_ss.lib > $(HANDOFF_FAULT)/smx_tile/smx_tile_ss.lib
	head -c $$(( $$(stat -c %s $(HANDOFF_TILE)/smx_tile.gds) / 2 )) $(HANDOFF_TILE)/smx_tile.gds > $(HANDOFF_FAULT)/smx_tile/smx_tile.gds
	{ cat $(HANDOFF_TILE)/smx_tile_func.sdc; echo "source $(TILE_SDC)"; } > $(HANDOFF_FAULT)/smx_tile/smx_tile_func.sdc
	! $(MAKE) --no-print-directory handoff-views-smx_tile HANDOFF_TILE=$(HANDOFF_FAULT)/smx_tile \
	  HANDOFF_CHECKS=$(HANDOFF_FAULT)/checks HANDOFF_WORK=$(HANDOFF_FAULT) > $(HANDOFF_FAULT)/views.log 2>&1
	grep -h '^FAIL' $(HANDOFF_FAULT)/checks/smx_tile_views.txt
	! $(MAKE) --no-print-directory handoff-gds-smx_tile HANDOFF_TILE=$(HANDOFF_FAULT)/smx_tile \
	  HANDOFF_CHECKS=$(HANDOFF_FAULT)/checks HANDOFF_WORK=$(HANDOFF_FAULT) > $(HANDOFF_FAULT)/gds.log 2>&1
	grep -h '^FAIL' $(HANDOFF_FAULT)/checks/smx_tile_gds.txt
	! $(MAKE) --no-print-directory handoff-timing-smx_tile-func HANDOFF_TILE=$(HANDOFF_FAULT)/smx_tile \
	  HANDOFF_CHECKS=$(HANDOFF_FAULT)/checks HANDOFF_WORK=$(HANDOFF_FAULT) > $(HANDOFF_FAULT)/timing.log 2>&1
	grep -h '^FAIL' $(HANDOFF_FAULT)/checks/smx_tile_func.txt

# RELEASE 1.1'S PIN CONTRACT
# The LEF of each level as make handoff writes it for release 1.1, rebuilt
# from this checkout without the writer's banner line, for the 1100
# configurations' [[rebuilt]] check against release/1.1/*.lef.
RELEASE_LEF_DIR = $(CURDIR)/build/release-lef

.PHONY: release-lef

release-lef:
	$(call handoff_need,$(addprefix $(TOP_ECO_RESULTS)/6_final,.odb .spef) $(TILE_ECO_VIEWS)/smx_tile.lef \
	  $(TILE_ECO_VIEWS)/smx_tile_ss.lib)
	rm -rf $(RELEASE_LEF_DIR) && mkdir -p $(RELEASE_LEF_DIR)/work
	grep -v set_driving_cell $(TOP_SDC) > $(RELEASE_LEF_DIR)/work/palmas_smx_view.sdc
	$(call handoff_run,$(RELEASE_LEF_DIR)/work/palmas_smx_ss.log,\
	  env VIEW_DB=$(TOP_ECO_RESULTS)/6_final.odb VIEW_LIBS="$(call handoff_libs,ss) $(TILE_ECO_VIEWS)/smx_tile_ss.lib" \
	  VIEW_SDC=$(RELEASE_LEF_DIR)/work/palmas_smx_view.sdc VIEW_SPEF=$(TOP_ECO_RESULTS)/6_final.spef VIEW_CORNER=ss \
	  VIEW_LIB=$(RELEASE_LEF_DIR)/work/palmas_smx_ss.lib VIEW_LEF=$(RELEASE_LEF_DIR)/work/palmas_smx.lef \
	  $(PNR_EXE) -no_init -threads $(THREADS) -exit $(HANDOFF_FLOW)/top_views.tcl)
	grep -v '^# generated-by:' $(RELEASE_LEF_DIR)/work/palmas_smx.lef > $(RELEASE_LEF_DIR)/palmas_smx.lef
	grep -v '^# generated-by:' $(TILE_ECO_VIEWS)/smx_tile.lef > $(RELEASE_LEF_DIR)/smx_tile.lef
