# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIGNOFF_EXE ?= signoff

# The stock flow's floorplan SDC has no rule of its own, so its make runs
# one job at a time even where CI runs the levels side by side.
TOP_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs \
  TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) LAYOUT_VTS="$(LAYOUT_VTS)" \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-views top-synth top-floorplan top-place top-placed-def top-report top-picture top-gds-dedupe-fault \
  top-early top-early-placed top-bumps top-clean top-picture-final top-cts top-grt top-route top-finish FORCE

# TILE VIEWS
# The tile's SDC loses its driving cells first: write_timing_model would
# count the clock port's driver into every arc.
$(TILE_VIEWS)/smx_tile_view.sdc: $(TILE_SDC)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

# The views' source (the tile's stage) is kept in a stamp, so that views
# from the placed tile and from the routed one never mix.
$(TILE_VIEWS)/source.txt: FORCE
	mkdir -p $(dir $@)
	echo "$(TILE_DB) $(TILE_SPEF)" | cmp -s - $@ || echo "$(TILE_DB) $(TILE_SPEF)" > $@

$(TILE_VIEWS)/smx_tile_%.lib: $(TILE_DB) $(TILE_VIEWS)/smx_tile_view.sdc $(TOP_FLOW_DIR)/tile_views.tcl $(TILE_VIEWS)/source.txt
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_DB=$(TILE_DB) TILE_VIEW_SDC=$(TILE_VIEWS)/smx_tile_view.sdc \
	TILE_VIEW_LIBS="$(call top_corner_libs,$(shell echo $* | tr a-z A-Z),$(LAYOUT_VTS))" \
	TILE_VIEW_CORNER=$* TILE_VIEW_LIB=$@ TILE_VIEW_LEF=$(TILE_VIEWS)/smx_tile.lef TILE_SPEF=$(TILE_SPEF) \
	$(PNR_EXE) -threads $(THREADS) -exit $(TOP_FLOW_DIR)/tile_views.tcl > $(TILE_VIEWS)/smx_tile_$*.log 2>&1

$(TILE_VIEWS)/smx_tile.lef: $(TILE_VIEWS)/smx_tile_ss.lib

$(TILE_VIEWS)/smx_tile.gds: $(TILE_GDS) $(TILE_VIEWS)/source.txt
	cp $(TILE_GDS) $@

top-views: $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/smx_tile_$(corner).lib)

# SYNTHESIS
# Synthesis reads the tile's views of TOP_SYNTH_TILE_VIEWS, by default those
# that the layout uses. The low-power build synthesizes on the 1100 grade's
# views of the routed tile, so that its netlist is release 1.1's.
TOP_SYNTH_TILE_VIEWS ?= $(TILE_VIEWS)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_BUILD)/defines.txt $(TOP_SYNTH_TILE_VIEWS)/smx_tile_ss.lib $(TOP_SYNTH_TILE_VIEWS)/smx_tile.lef $(PROJECT_ROOT)/tools/synth_top.tcl
	rm -rf $(dir $@)stages $(dir $@)hints && mkdir -p $(dir $@)
	cd $(PROJECT_ROOT) && $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth_top.tcl \
	  threads $(THREADS) libs "$(TOP_LIBS_SS)" tech_lef $(TOP_TECH_LEF) cell_lefs "$(TOP_CELL_LEFS)" \
	  tile_lib $(TOP_SYNTH_TILE_VIEWS)/smx_tile_ss.lib tile_lef $(TOP_SYNTH_TILE_VIEWS)/smx_tile.lef \
	  rtl "$(TOP_RTL)" defines "$(SYNTH_DEFINES)" sdc $(TOP_SDC) netlist $@ \
	  stages $(dir $@)stages hints $(dir $@)hints > $(dir $@)/synth.log 2>&1
	grep -E "FLOW-040|^cells" $(dir $@)/synth.log
	$(call release_digest,$@,top-on-$(if $(filter 6_final,$(TILE_STAGE)),routed,$(if $(filter 3_place,$(TILE_STAGE)),placed,$(TILE_STAGE)))-tile) \
	  || { rm -f $@; exit 1; }

top-synth: $(TOP_NETLIST)

# The define of the grade is kept in a stamp, so that a folder never mixes grades.
$(TOP_BUILD)/defines.txt: FORCE
	mkdir -p $(dir $@)
	echo "$(SYNTH_DEFINES)" | cmp -s - $@ || echo "$(SYNTH_DEFINES)" > $@

# LAYOUT
# The stock flow is told that its synthesis results are old (-o), so a new
# netlist clears every later stage here.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(dir $@)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) floorplan

# CONTENT STAMPS
# A stage runs again when the content of its scripts or settings changes,
# not their dates. A change to the floorplan or placement scripts, or to the
# settings, runs the layout again from the floorplan. A build's own hooks
# count through TOP_EXTRA_INPUTS. top_stamp(name, files, words): words
# that are not empty count too.
TOP_STAMPS := $(TOP_BUILD)/stamps

define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@$(if $(strip $(3)),{ echo '$(strip $(3))'; sha256sum $(2); },sha256sum $(2)) | sha256sum > $(TOP_STAMPS)/$(1).new
	@if cmp -s $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).sum; then rm $(TOP_STAMPS)/$(1).new; \
	  else mv $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).sum; echo "top $(1): inputs changed"; fi
endef

TOP_PLACE_SCRIPTS = $(addprefix $(TOP_FLOW_DIR)/,spine.tcl floorplan.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl pdn_edges.tcl \
  scan_stitch.tcl config.mk) $(filter-out $(TOP_FLOW_DIR)/config.mk,$(TOP_CONFIG)) $(TOP_PIN_INPUTS) $(TOP_EXTRA_INPUTS)

$(TOP_STAMPS)/place.sum: FORCE
	$(call top_stamp,place,$(TOP_PLACE_SCRIPTS))
$(TOP_STAMPS)/cts.sum: FORCE
	$(call top_stamp,cts,$(addprefix $(TOP_FLOW_DIR)/,pre_cts.tcl post_cts.tcl) $(PROJECT_ROOT)/tools/flow_top.mk)
$(TOP_STAMPS)/grt.sum: FORCE
	$(call top_stamp,grt,$(addprefix $(TOP_FLOW_DIR)/,pre_grt.tcl post_grt.tcl) $(PROJECT_ROOT)/tools/flow_top.mk)
$(TOP_STAMPS)/route.sum: FORCE
	$(call top_stamp,route,$(PROJECT_ROOT)/tools/route_eco.tcl)
$(TOP_STAMPS)/finish.sum: FORCE
	$(call top_stamp,finish,$(addprefix $(TOP_FLOW_DIR)/,final_rc.tcl final_timing.tcl))

# A build that keeps another build's placement and clock tree names that
# build's results as TOP_LAYOUT_FROM: its placed and clocked databases are
# copied, and the stages from the global route on run here.
TOP_LAYOUT_FROM ?=
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAMPS)/place.sum $(if $(TOP_LAYOUT_FROM),$(TOP_LAYOUT_FROM)/4_cts.odb)
	rm -f $(TOP_RESULTS)/[2-6]_*
	$(if $(TOP_LAYOUT_FROM),cp $(addprefix $(TOP_LAYOUT_FROM)/,3_place.odb 3_place.sdc) $(TOP_RESULTS)/,$(TOP_ORFS) place)

top-place: $(TOP_RESULTS)/3_place.odb

# CLOCK TREE TO GDS
# These stages time and repair at SS and FF (TOP_BACKEND=1). Detailed
# routing starts only where the global route passed its gate.
# The router's timing repair keeps extra hold slack in hand at ends that
# already meet the margin, unless told otherwise; at the top's global route
# that added about 1,100 buffers after the worst hold slack had reached the
# margin (runs/hold_repair.rst). The layout hooks pass these options on.
TOP_REPAIR_TIMING_ARGS = -hold_missed_only
TOP_BACKEND_ORFS = $(TOP_ORFS) TOP_BACKEND=1 NUM_CORES=$(BACKEND_THREADS) REPAIR_TIMING_ARGS="$(TOP_REPAIR_TIMING_ARGS)"
TOP_REPORTS := $(TOP_BUILD)/orfs/reports/asap7/palmas_smx/base

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/smx_tile_$(corner).lib) $(TOP_STAMPS)/cts.sum
	$(if $(TOP_LAYOUT_FROM),cp $(addprefix $(TOP_LAYOUT_FROM)/,4_cts.odb 4_cts.sdc) $(TOP_RESULTS)/,\
	  $(TOP_BACKEND_ORFS) do-cts && grep -E '^(slow|fast) ' $(TOP_REPORTS)/4_cts_timing.rpt)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.sum
	$(TOP_BACKEND_ORFS) do-5_1_grt
	grep -E '^(slow |fast |route gate)' $(TOP_REPORTS)/5_1_grt_timing.rpt
	$(call grt_overflow,$(TOP_BUILD)/orfs/logs/asap7/palmas_smx/base/5_1_grt.log)
	grep -q '^route gate: PASS' $(TOP_REPORTS)/5_1_grt_timing.rpt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.sum
	$(TOP_BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The stream-out merges the kit's cells and the tile's GDS, which carries
# its own copies of the same library and via cells, so each of their shapes
# stands twice; gds_dedupe.py keeps one and checks the kit's cells.
TOP_KIT_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(if $(filter SLVT,$(LAYOUT_VTS)),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds)
top_gds_dedupe = $(if $(PYTHON_EXE),,$(error PYTHON_EXE must name a Python with the klayout module)) \
  $(PYTHON_EXE) $(TOP_FLOW_DIR)/gds_dedupe.py $(1) palmas_smx $(TOP_KIT_GDS)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TILE_VIEWS)/smx_tile.gds $(TOP_STAMPS)/finish.sum $(TOP_FLOW_DIR)/gds_dedupe.py
	$(TOP_BACKEND_ORFS) do-finish do-gds
	$(call top_gds_dedupe,$@) || { rm -f $@; exit 1; }
	grep -E '^(slow|fast) ' $(TOP_REPORTS)/6_final_timing.rpt

# The fault adds one box to a library cell in a copy; the cleanup must refuse it.
top-gds-dedupe-fault: $(TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) -c "import klayout.db as db, sys; l = db.Layout(); l.read(sys.argv[1]); \
	  l.cell('INVx1_ASAP7_75t_R').shapes(l.layer(1, 0)).insert(db.Box(0, 0, 10, 10)); l.write(sys.argv[2])" \
	  $< $(TOP_BUILD)/gds_dedupe_fault.gds
	! $(call top_gds_dedupe,$(TOP_BUILD)/gds_dedupe_fault.gds)
	rm -f $(TOP_BUILD)/gds_dedupe_fault.gds

top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-finish: $(TOP_RESULTS)/6_final.gds

$(TOP_PLACED_DEF): $(TOP_RESULTS)/3_place.odb
	TOP_DB=$< TOP_DEF=$@ $(PNR_EXE) -exit $(TOP_FLOW_DIR)/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1

top-placed-def: $(TOP_PLACED_DEF)

top-report: $(TOP_RESULTS)/3_place.odb
	TOP_DB=$< TOP_SDC=$(TOP_RESULTS)/3_place.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	TOP_LIBS="$(TOP_LAYOUT_LIBS_SS) $(TILE_VIEWS)/smx_tile_ss.lib" \
	$(PNR_EXE) -threads $(THREADS) -exit $(TOP_FLOW_DIR)/report_place.tcl > $(TOP_BUILD)/report_place.log 2>&1
	grep -A3 "^tns\|^Group" $(TOP_BUILD)/report_place.log

# Pictures come from OpenROAD itself, which reads the DEF.
top-picture: $(TOP_PLACED_DEF)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_LEF=$(TILE_VIEWS)/smx_tile.lef TOP_DEF=$< \
	TOP_PICTURE=$(PROJECT_ROOT)/doc/images/palmas_smx_placed.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit $(TOP_FLOW_DIR)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

top-picture-final: $(TOP_RESULTS)/6_final.gds
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_LEF=$(TILE_VIEWS)/smx_tile.lef TOP_DEF=$(TOP_RESULTS)/6_final.def \
	TOP_PICTURE=$(or $(TOP_PICTURE_FILE),$(PROJECT_ROOT)/doc/images/palmas_smx_routed.png) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit $(TOP_FLOW_DIR)/picture.tcl > $(TOP_BUILD)/picture_final.log 2>&1

# POWER SOURCES
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	TOP_DB=$< TOP_BUMPS=$(TOP_FLOW_DIR)/power_sources.toml $(PNR_EXE) -exit $(TOP_FLOW_DIR)/bumps.tcl > $(TOP_BUILD)/bumps.log 2>&1

# EARLY SIGN-OFF
top-early: $(TOP_NETLIST)
	cd $(PROJECT_ROOT) && $(SIGNOFF_EXE) run $(SIGNOFF_TOP) --early $(TOP_NETLIST) --out $(TOP_EARLY)

top-early-placed: $(TOP_PLACED_DEF)
	cd $(PROJECT_ROOT) && $(SIGNOFF_EXE) run $(SIGNOFF_TOP) --early $(TOP_PLACED_DEF) --out $(TOP_EARLY)

FORCE:

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/orfs $(TOP_PLACED_DEF)
