# THE LOW-POWER BUILD OF THE 1100 GRADE (releases 1.4 and 1.5)
# The same make targets as the 1100 grade, in build folders of the build's
# own: the 1100 grade's RTL with SMX_POWER (enables that hold registers on
# masked beats in the tile; the top's netlist must stay release 1.1's,
# which its digest checks), SDCs and threshold voltages,
# with the flow configs of flow/smx_tile_power and flow/palmas_smx_power.
# The top is synthesized on the 1100 grade's views of its routed tile, and
# keeps that grade's placement and clock tree (make signoff lays the 1100
# grade out first), so that its netlist too is release 1.1's and its
# registers keep release 1.1's clock arrival; from the global route on it
# is laid out on the build's own tile views.
# Include after the other make files.
POWER_BUILD_DIR ?= $(CURDIR)/build/power

# SYNTHESIS FOR POWER (release 1.5)
# The build's tile has a netlist of its own: synthesis weighs the power of
# the tile bench's workload at the tile's ports (the dump below) against
# area. Its digest stands in POWER_DIGESTS, release 1.1's in release/1.1.
POWER_SYNTH_ARGS ?= -goal power -effort high
POWER_GATE_ARGS ?=
POWER_DIGESTS ?= $(CURDIR)/release/1.5/netlists.sha256
# The tile keeps release 1.1's outline, which the floorplan checks hold it to.
POWER_TILE_OUTLINE = $(shell sed -n 's/^export TILE_OUTLINE = //p' flow/smx_tile_power/config.mk)

# power_settings(build folder)
power_settings = TILE_BUILD=$(1)/tile TOP_BUILD=$(1)/top-flow \
  SYNTH_DEFINES=SMX_POWER SYNTH_ACTIVITY=$(1)/tile/tile_ports.vcd SYNTH_POWER_ARGS="$(POWER_SYNTH_ARGS)" SYNTH_GATE_ARGS="$(POWER_GATE_ARGS)" \
  TILE_DIGESTS=$(POWER_DIGESTS) TILE_DIGEST_KIND=tile-power FROZEN_OUTLINE="$(POWER_TILE_OUTLINE)" \
  TILE_CONFIG=flow/smx_tile_power/config.mk TOP_CONFIG=$(CURDIR)/flow/palmas_smx_power/config.mk \
  TILE_RESULTS=$(1)/tile/flow/results/asap7/smx_tile/base \
  TILE_PIN_INPUTS="$(CURDIR)/release/1.1/smx_tile.lef $(CURDIR)/flow/scripts/pins_from_lef.tcl" \
  TOP_PIN_INPUTS="$(CURDIR)/release/1.1/palmas_smx.lef $(CURDIR)/flow/scripts/pins_from_lef.tcl" \
  SIGNOFF_TILE=signoff/smx_tile_power.toml SIGNOFF_EARLY_TILE=build/signoff-early-tile-power \
  SIGNOFF_TOP=signoff/palmas_smx_power.toml TOP_EARLY=$(CURDIR)/build/signoff-early-top-power \
  CHECKS_BUILD=$(1)/checks OWN_BUILD='$(1)/own-checks-$$(OWN_STAGE)' \
  TOP_SYNTH_TILE_VIEWS=$(CURDIR)/build/top-flow/tile-views \
  TILE_EXTRA_INPUTS="$(POWER_TILE_HOOKS)" TOP_EXTRA_INPUTS="$(POWER_TOP_HOOKS)" \
  TOP_LAYOUT_FROM=$(CURDIR)/build/top-flow/orfs/results/asap7/palmas_smx/base
POWER_TILE_HOOKS = $(addprefix $(CURDIR)/flow/,scripts/gate_buffers.tcl scripts/power_floorplan.tcl \
  scripts/power_repair_args.tcl scripts/gate_merge.tcl $(addprefix smx_tile_power/,post_cts.tcl pre_grt.tcl pre_gpl.tcl \
  pre_resize.tcl pre_cts.tcl)) $(addprefix $(CURDIR)/tools/,power_parts.tcl power_pricing.tcl) \
  $(POWER_BUILD_DIR)/tile/tile_ports.vcd
POWER_TOP_HOOKS = $(CURDIR)/flow/scripts/gate_buffers.tcl $(CURDIR)/flow/scripts/pdn_end_stacks.tcl $(addprefix $(CURDIR)/flow/palmas_smx_power/,pre_grt.tcl \
  repeaters.tcl post_drt.tcl) $(addprefix $(CURDIR)/tools/,power_parts.tcl routed_hold.tcl)

POWER_ECO_SETTINGS = ECO_LIMIT_MARGIN=19 ECO_SDC_ON_WIRES=1 ECO_TOP_TRIM=power-root-trim \
  ECO_TOP_TRIM_INPUTS="$(POWER_TRIM_INPUTS)"
# The recovery's settings go with every target of the build, since the
# ECO's stamp holds them: a target called without them (the scan shift,
# the own checks) would run the tile's recovery again with the defaults.
POWER_GRADE = $(call power_settings,$(POWER_BUILD_DIR)) $(POWER_ECO_SETTINGS)

# THE TILE'S PORTS UNDER THE WORKLOAD
# The layout prices the power of the tile bench's workload run at the
# tile's ports (flow/smx_tile_power/config.mk); the dump comes from the RTL.
POWER_TILE_PORTS_VCD = $(POWER_BUILD_DIR)/tile/tile_ports.vcd
$(POWER_TILE_PORTS_VCD): $(foreach file,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/smx_tile.json'))['files']))"),$(file)) \
  tests/tile_bench/smx_tile_tb.sv $(wildcard tests/cases/tile/*) tools/port_vcd.sh
	tools/port_vcd.sh tile $@

# The digest file is written by this target from a synthesis of its own
# into the build's digest folder; a change of the RTL, the dump or the
# settings above must be followed by it and a commit of the file.
.PHONY: power-netlist-digest power-netlist-digest-write
power-netlist-digest: $(POWER_TILE_PORTS_VCD)
	$(MAKE) --no-print-directory power-netlist-digest-write $(POWER_GRADE)

power-netlist-digest-write:
	rm -rf $(POWER_BUILD_DIR)/digest && mkdir -p $(POWER_BUILD_DIR)/digest
	$(call synth_run,$(abspath $(TILE_RTL)),$(abspath $(FUNC_SDC)),$(POWER_BUILD_DIR)/digest)
	mkdir -p $(dir $(POWER_DIGESTS))
	{ echo "# SHA-256 of the low-power build's synthesized tile netlist, written by"; \
	  echo "# make power-netlist-digest (flow/grade_power.mk): synthesis settings"; \
	  echo "# '$(SYNTH_POWER_ARGS)'$(if $(SYNTH_GATE_ARGS), and '$(SYNTH_GATE_ARGS)'), defines '$(SYNTH_DEFINES)'."; \
	  echo "$$(sha256sum $(POWER_BUILD_DIR)/digest/smx_tile.v | cut -c1-64)  tile-power"; } > $(POWER_DIGESTS)
	cat $(POWER_DIGESTS)

# CI OF THE BUILD (R19 of the design review)
# The build's tile has a netlist of its own, so CI takes it through
# placement with its equivalence proofs and early sign-off, and runs the
# build's top configuration early on the top's netlist, release 1.1's.
.PHONY: ci-layout-power ci-early-top-power
ci-layout-power: $(POWER_TILE_PORTS_VCD)
	$(MAKE) --no-print-directory tile $(POWER_GRADE)

ci-early-top-power:
	signoff run signoff/palmas_smx_power.toml --early $(TOP_NETLIST) --out $(CI_OUT)/early-top-power

# THE BUILD THROUGH PLACEMENT AND TO GDS
.PHONY: power-place-tile power-place power-tile power-top

power-place-tile: $(POWER_TILE_PORTS_VCD)
	$(MAKE) --no-print-directory place-tile $(POWER_GRADE)

power-place: power-place-tile
	$(MAKE) --no-print-directory top-views top-synth top-place $(POWER_GRADE)

power-tile: $(POWER_TILE_PORTS_VCD)
	$(MAKE) --no-print-directory finish-tile slice-report-tile slice-report-tile-routed $(POWER_GRADE)

power-top: power-tile
	$(MAKE) --no-print-directory equiv-top top-finish TILE_STAGE=6_final $(POWER_GRADE)

# JUDGING A STAGE
# The tile's power under its bench's workload run, on the netlist of a
# stage's database with parasitics estimated from its placement (clock
# wires on M5, as the flow prices them), or on the routed result's own
# files (POWER_JUDGE_STAGE=6_final). POWER_JUDGE_TILE_RESULTS may name
# another build's results, such as release 1.1's, for the same judgement.
POWER_JUDGE_STAGE ?= 5_1_grt
POWER_JUDGE_TILE_RESULTS ?= $(POWER_BUILD_DIR)/tile/flow/results/asap7/smx_tile/base
POWER_JUDGE_OUT ?= $(POWER_BUILD_DIR)/judge/tile-$(POWER_JUDGE_STAGE)
.PHONY: power-judge-tile

power-judge-tile:
	mkdir -p $(POWER_JUDGE_OUT)
	$(if $(filter 6_final,$(POWER_JUDGE_STAGE)),\
	  cp $(POWER_JUDGE_TILE_RESULTS)/6_final.v $(POWER_JUDGE_OUT)/smx_tile.v && \
	  cp $(POWER_JUDGE_TILE_RESULTS)/6_final.spef $(POWER_JUDGE_OUT)/smx_tile.spef,\
	  $(call pnr_script,scripts/export_placed.tcl,$(POWER_JUDGE_OUT)/export.log,\
	    DATABASE=$(POWER_JUDGE_TILE_RESULTS)/$(POWER_JUDGE_STAGE).odb LIBERTY="$(call top_corner_libs,SS,LVT RVT SLVT)" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_WIRE_LAYER=M5 \
	    NETLIST=$(POWER_JUDGE_OUT)/smx_tile.v SPEF=$(POWER_JUDGE_OUT)/smx_tile.spef) \
	  || { tail -5 $(POWER_JUDGE_OUT)/export.log; exit 1; })
	tools/power_judge.sh tile $(POWER_JUDGE_OUT)/smx_tile.v $(POWER_JUDGE_OUT)/smx_tile.spef $(POWER_JUDGE_OUT)

# Any target in the build's settings: make power-run POWER_TARGETS='...'
.PHONY: power-run
power-run:
	$(MAKE) --no-print-directory $(POWER_TARGETS) $(POWER_GRADE)

# The block's power under the top bench's workload run, over the whole run
# and the busy window: the top's netlist of a stage's database with
# parasitics estimated from its placement, and the routed tile's own files.
POWER_JUDGE_TOP_STAGE ?= 5_1_grt
POWER_JUDGE_TOP_RESULTS ?= $(POWER_BUILD_DIR)/top-flow/orfs/results/asap7/palmas_smx/base
POWER_JUDGE_TILE_VIEWS ?= $(POWER_BUILD_DIR)/top-flow/tile-views
POWER_JUDGE_BLOCK_OUT ?= $(POWER_BUILD_DIR)/judge/block-$(POWER_JUDGE_TOP_STAGE)
.PHONY: power-judge-block

power-judge-block:
	mkdir -p $(POWER_JUDGE_BLOCK_OUT)
	$(if $(filter 6_final,$(POWER_JUDGE_TOP_STAGE)),\
	  cp $(POWER_JUDGE_TOP_RESULTS)/6_final.v $(POWER_JUDGE_BLOCK_OUT)/palmas_smx.v && \
	  cp $(POWER_JUDGE_TOP_RESULTS)/6_final.spef $(POWER_JUDGE_BLOCK_OUT)/palmas_smx.spef,\
	  $(call pnr_script,scripts/export_placed.tcl,$(POWER_JUDGE_BLOCK_OUT)/export.log,\
	    DATABASE=$(POWER_JUDGE_TOP_RESULTS)/$(POWER_JUDGE_TOP_STAGE).odb \
	    LIBERTY="$(call top_corner_libs,SS,LVT RVT SLVT) $(POWER_JUDGE_TILE_VIEWS)/smx_tile_ss.lib" \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_WIRE_LAYER=M5 \
	    NETLIST=$(POWER_JUDGE_BLOCK_OUT)/palmas_smx.v SPEF=$(POWER_JUDGE_BLOCK_OUT)/palmas_smx.spef) \
	  || { tail -5 $(POWER_JUDGE_BLOCK_OUT)/export.log; exit 1; })
	cp $(POWER_JUDGE_TILE_RESULTS)/6_final.v $(POWER_JUDGE_BLOCK_OUT)/smx_tile.v
	cp $(POWER_JUDGE_TILE_RESULTS)/6_final.spef $(POWER_JUDGE_BLOCK_OUT)/smx_tile.spef
	tools/power_judge.sh block $(POWER_JUDGE_BLOCK_OUT)/smx_tile.v $(POWER_JUDGE_BLOCK_OUT)/smx_tile.spef \
	  $(POWER_JUDGE_BLOCK_OUT)/palmas_smx.v $(POWER_JUDGE_BLOCK_OUT)/palmas_smx.spef $(POWER_JUDGE_BLOCK_OUT)

# THE BUILD'S LEAKAGE RECOVERY
# Release 1.1's threshold-voltage swap (flow/eco/vt_swap.tcl, the 1100
# grade's guard bands) on the build's layouts: the tile from its routed
# layout, its views from the result, then the top from its sized layout
# (flow/eco/size_eco.mk, release 1.5) on those views. The swap keeps the
# sizing's 19% in hand on slew and capacitance, and both levels read their
# SDCs again on the extracted wires, where the port budgets' reference
# register is picked.
.PHONY: power-eco
power-eco: power-size-top
	$(MAKE) --no-print-directory eco slice-report-tile-leakage TILE_STAGE=6_final $(POWER_GRADE) $(POWER_ECO_SETTINGS) \
	  ECO_TOP_FROM=$(POWER_BUILD_DIR)/top-flow/orfs/results/asap7/palmas_smx/sized

# THE BUILD'S PICTURES, SCAN, RESET AND OWN CHECKS
# The layouts' pictures, the scan shift and reset simulations, our own
# checks on the recovered layouts with their fault runs.
POWER_OWN_CHECKS = flat-timing-ss flat-timing-ff power-ratio vt-share
.PHONY: power-pictures power-scan power-reset power-own-checks

power-pictures:
	$(MAKE) --no-print-directory tile-picture-final $(POWER_GRADE) \
	  TILE_PICTURE_FILE=$(CURDIR)/doc/images/smx_tile_power_routed.png
	$(MAKE) --no-print-directory top-picture-final TILE_STAGE=6_final $(POWER_GRADE) \
	  TOP_PICTURE_FILE=$(CURDIR)/doc/images/palmas_smx_power_routed.png

power-scan:
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-top SCAN_STAGE=6_final SCAN_VARIANT=leakage $(POWER_GRADE)

power-reset:
	$(MAKE) --no-print-directory reset-sim reset-sim-fault $(POWER_GRADE)

# Flat timing after the top's sizing too, before its recovery (R20 of the
# design review): the recovered tile in the sized top.
POWER_SIZED_TOP = $(POWER_BUILD_DIR)/top-flow/orfs/results/asap7/palmas_smx/sized
.PHONY: power-flat-sized
power-flat-sized:
	$(MAKE) --no-print-directory flat-timing-ss flat-timing-ff $(POWER_GRADE) OWN_STAGE=routed \
	  OWN_BUILD=$(POWER_BUILD_DIR)/own-checks-sized OWN_TILE_NETLIST=$(POWER_BUILD_TILE)/6_final.v \
	  OWN_TILE_SPEF=$(POWER_BUILD_TILE)/6_final.spef OWN_TOP_NETLIST=$(POWER_SIZED_TOP)/6_final.v \
	  OWN_TOP_SPEF=$(POWER_SIZED_TOP)/6_final.spef

# Full load by the idle-power check at least 10% below release 1.1's 200.33 mW.
POWER_FULL_LOAD_MW = 180.30
power-own-checks:
	status=0; \
	$(MAKE) --no-print-directory power-flat-sized || status=1; \
	$(MAKE) --no-print-directory -k $(POWER_OWN_CHECKS) utilization OWN_STAGE=leakage OWN_FULL_LOAD_MW=$(POWER_FULL_LOAD_MW) \
	  $(POWER_GRADE) || status=1; \
	$(MAKE) --no-print-directory -k $(addsuffix -fault,$(POWER_OWN_CHECKS)) utilization-fault OWN_STAGE=leakage \
	  $(POWER_GRADE) || status=1; \
	exit $$status

# CLOCK ARRIVAL (R15 of the design review)
# The mean clock arrival at the top's port registers and at the reference
# pin, on release 1.1's routed top and on the build's, each with the tile
# views that it was recovered on, at SS and FF (scripts/clock_arrival.tcl,
# one corner a session); the build's must lie within 10 ps of release
# 1.1's (scripts/clock_arrival_compare.py). The fault run delays the
# build's clock at its port by 30 ps in memory and must fail.
POWER_ARRIVAL = $(POWER_BUILD_DIR)/clock-arrival
power_arrival_run = mkdir -p $(POWER_ARRIVAL)/$(1) && env CORNER=$(2) \
  LIBERTY="$(call top_corner_libs,$(2),LVT RVT) $(3)/smx_tile_$(shell echo $(2) | tr A-Z a-z).lib" \
  TOP_NETLIST=$(4)/6_final.v TOP_SPEF=$(4)/6_final.spef SDC=$(CURDIR)/constraints/palmas_smx_func.sdc \
  FIGURES=$(POWER_ARRIVAL)/$(1)/$(2).txt $(5) \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) scripts/clock_arrival.tcl > $(POWER_ARRIVAL)/$(1)/$(2).log 2>&1 \
  || { grep -E '^(FAIL|Clock arrival)' $(POWER_ARRIVAL)/$(1)/$(2).log; exit 1; }
POWER_RELEASE_TOP = $(CURDIR)/build/top-flow/orfs/results/asap7/palmas_smx/leakage
POWER_RELEASE_VIEWS = $(CURDIR)/build/top-flow/tile-views-leakage
POWER_BUILD_TOP = $(POWER_BUILD_DIR)/top-flow/orfs/results/asap7/palmas_smx/leakage
POWER_BUILD_VIEWS = $(POWER_BUILD_DIR)/top-flow/tile-views-leakage

# ROOT TRIM (release 1.5), a step of the top's leakage recovery
# (ECO_TOP_TRIM, flow/eco/eco.mk). The root delay of pre_grt.tcl is chosen
# on the placed wires, where release 1.5's layout read 1.8 ps over release
# 1.1's mean arrival at SS. The routed and recovered top read 10.2 ps over
# at the reference pin: the gates that drive their registers without a
# buffer load more routed wire than the placed estimate gives them. So on
# the recovered database, before its final report, the root delay's cell
# is tried in each flavour of the build's (POWER_TRIM_FLAVORS) on the
# extracted wires at SS and FF (scripts/clock_arrival.tcl), the one whose
# port-register mean and reference pin come nearest release 1.1's is
# chosen (scripts/clock_arrival_choose.py, which fails where none is within
# 10 ps), and the database takes it (flow/palmas_smx_power/root_trim.tcl).
# The flavours of a cell share its footprint, pins and pin shapes, so no
# wire changes. The fault run tries the flavours with the clock 30 ps late
# at its source and must fail.
POWER_TRIM = $(POWER_ARRIVAL)/trim
POWER_TRIM_CELL = root_delay*
POWER_TRIM_FLAVORS = R L
POWER_TRIM_INPUTS = $(CURDIR)/scripts/clock_arrival.tcl $(CURDIR)/scripts/clock_arrival_choose.py \
  $(CURDIR)/scripts/clock_arrival_compare.py $(CURDIR)/flow/palmas_smx_power/root_trim.tcl
ECO_TRIM_DB ?= $(POWER_BUILD_TOP)/6_final.odb
ECO_TRIM_SPEF ?= $(POWER_BUILD_TOP)/6_final.spef
power_trim_run = mkdir -p $(2) && env CORNER=$(1) \
  LIBERTY="$(call top_corner_libs,$(1),LVT RVT) $(POWER_BUILD_VIEWS)/smx_tile_$(shell echo $(1) | tr A-Z a-z).lib" \
  DATABASE=$(ECO_TRIM_DB) TOP_SPEF=$(ECO_TRIM_SPEF) SDC=$(CURDIR)/constraints/palmas_smx_func.sdc \
  FIGURES=$(2)/as-built/$(1).txt TRIAL_CELL='$(POWER_TRIM_CELL)' TRIAL_FLAVORS="$(POWER_TRIM_FLAVORS)" TRIAL_DIR=$(2) $(3) \
  $(PNR_EXE) -exit -no_init -threads $(THREADS) scripts/clock_arrival.tcl > $(2)/$(1).log 2>&1 \
  || { grep -E '^(FAIL|Clock arrival)' $(2)/$(1).log; exit 1; }
.PHONY: power-root-trim power-root-trim-fault

power-root-trim:
	$(foreach corner,SS FF,$(call power_arrival_run,release-1.1,$(corner),$(POWER_RELEASE_VIEWS),$(POWER_RELEASE_TOP),);)
	rm -rf $(POWER_TRIM)
	$(foreach corner,SS FF,$(call power_trim_run,$(corner),$(POWER_TRIM),);)
	python3 scripts/clock_arrival_choose.py $(POWER_ARRIVAL)/release-1.1 $(POWER_TRIM) --out $(POWER_TRIM)/choice.txt \
	  > $(POWER_TRIM)/choice.log; status=$$?; cat $(POWER_TRIM)/choice.log; exit $$status
	TRIM_DB=$(ECO_TRIM_DB) TRIM_CELL='$(POWER_TRIM_CELL)' TRIM_CHOICE=$(POWER_TRIM)/choice.txt \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/palmas_smx_power/root_trim.tcl > $(POWER_TRIM)/apply.log 2>&1 \
	  || { tail -5 $(POWER_TRIM)/apply.log; exit 1; }
	grep '^Root trim' $(POWER_TRIM)/apply.log

# On the final layout by default (ECO_TRIM_DB), after make power-root-trim
# has measured release 1.1's top.
power-root-trim-fault:
	rm -rf $(POWER_TRIM)-fault
	$(foreach corner,SS FF,$(call power_trim_run,$(corner),$(POWER_TRIM)-fault,FAULT=late_root);)
	! python3 scripts/clock_arrival_choose.py $(POWER_ARRIVAL)/release-1.1 $(POWER_TRIM)-fault > $(POWER_TRIM)-fault/choice.log
	cat $(POWER_TRIM)-fault/choice.log
	grep -E 'Root trim: FAIL \(no master' $(POWER_TRIM)-fault/choice.log
.PHONY: power-clock-arrival power-clock-arrival-fault

power-clock-arrival:
	$(foreach corner,SS FF,$(call power_arrival_run,release-1.1,$(corner),$(POWER_RELEASE_VIEWS),$(POWER_RELEASE_TOP),);)
	$(foreach corner,SS FF,$(call power_arrival_run,build,$(corner),$(POWER_BUILD_VIEWS),$(POWER_BUILD_TOP),);)
	python3 scripts/clock_arrival_compare.py $(POWER_ARRIVAL)/release-1.1 $(POWER_ARRIVAL)/build > $(POWER_ARRIVAL)/compare.txt; \
	  status=$$?; cat $(POWER_ARRIVAL)/compare.txt; exit $$status

power-clock-arrival-fault: power-clock-arrival
	$(foreach corner,SS FF,$(call power_arrival_run,fault,$(corner),$(POWER_BUILD_VIEWS),$(POWER_BUILD_TOP),FAULT=late_root);)
	! python3 scripts/clock_arrival_compare.py $(POWER_ARRIVAL)/release-1.1 $(POWER_ARRIVAL)/fault > $(POWER_ARRIVAL)/fault.txt
	grep -E 'FAIL' $(POWER_ARRIVAL)/fault.txt

# WHERE THE POWER GOES
# The breakdown of release 1.1's routed layouts and of the build's, each
# under the top bench's workload run on its own netlists (the whole run and
# the busy window) and under the tile bench's workload replay on the tile
# (tools/power_judge.sh, scripts/power_instances.tcl,
# scripts/power_breakdown.py). The fault run feeds the breakdown a table
# with one row cut short and must fail.
POWER_BREAKDOWN = $(POWER_BUILD_DIR)/breakdown
POWER_RELEASE_TILE = $(CURDIR)/build/tile/flow/results/asap7/smx_tile/leakage
POWER_BUILD_TILE = $(POWER_BUILD_DIR)/tile/flow/results/asap7/smx_tile/leakage
.PHONY: power-breakdown power-breakdown-fault

power-breakdown:
	$(foreach build,release-1.1:$(POWER_RELEASE_TILE):$(POWER_RELEASE_TOP) build:$(POWER_BUILD_TILE):$(POWER_BUILD_TOP),\
	  $(call power_breakdown_run,$(word 1,$(subst :, ,$(build))),$(word 2,$(subst :, ,$(build))),$(word 3,$(subst :, ,$(build))));)
	python3 scripts/power_compare.py $(POWER_BREAKDOWN)/release-1.1 $(POWER_BREAKDOWN)/build > $(POWER_BREAKDOWN)/compare.rst; \
	  status=$$?; cat $(POWER_BREAKDOWN)/compare.rst; exit $$status
# power_breakdown_run(name, tile results, top results)
power_breakdown_run = mkdir -p $(POWER_BREAKDOWN)/$(1)/block $(POWER_BREAKDOWN)/$(1)/tile && \
  cp $(2)/6_final.v $(POWER_BREAKDOWN)/$(1)/smx_tile.v && cp $(2)/6_final.spef $(POWER_BREAKDOWN)/$(1)/smx_tile.spef && \
  cp $(3)/6_final.v $(POWER_BREAKDOWN)/$(1)/palmas_smx.v && cp $(3)/6_final.spef $(POWER_BREAKDOWN)/$(1)/palmas_smx.spef && \
  tools/power_judge.sh block $(addprefix $(POWER_BREAKDOWN)/$(1)/,smx_tile.v smx_tile.spef palmas_smx.v palmas_smx.spef block) \
    > $(POWER_BREAKDOWN)/$(1)/block.log 2>&1 && \
  tools/power_judge.sh tile $(addprefix $(POWER_BREAKDOWN)/$(1)/,smx_tile.v smx_tile.spef tile) > $(POWER_BREAKDOWN)/$(1)/tile.log 2>&1 \
  || { tail -5 $(POWER_BREAKDOWN)/$(1)/block.log $(POWER_BREAKDOWN)/$(1)/tile.log; exit 1; }

power-breakdown-fault: power-breakdown
	rm -rf $(POWER_BREAKDOWN)/fault && mkdir -p $(POWER_BREAKDOWN)/fault
	awk -F'\t' 'NR == 20 { NF = 5 } { print }' OFS='\t' $(POWER_BREAKDOWN)/build/tile/workload.tsv > $(POWER_BREAKDOWN)/fault/workload.tsv
	! python3 scripts/power_breakdown.py --tables $(POWER_BREAKDOWN)/fault --tile-netlist $(POWER_BREAKDOWN)/build/smx_tile.v \
	  --windows workload > $(POWER_BREAKDOWN)/fault/breakdown.txt
	grep -E '^FAIL' $(POWER_BREAKDOWN)/fault/breakdown.txt

# THE BUILD'S HAND-OFF (release 1.5)
# The views of both levels from the recovered layouts, in build/handoff-power,
# with a manifest that names the build and the release.
POWER_HANDOFF = HANDOFF_RELEASE=1.6 HANDOFF_BUILD=power HANDOFF_DIR=$(CURDIR)/build/handoff-power \
  HANDOFF_POWER_LOG=$(POWER_BUILD_DIR)/own-checks-leakage/power_ratio.log \
  HANDOFF_NETLIST_SUMS=$(POWER_BUILD_DIR)/own-checks-leakage/netlists.sum
.PHONY: power-handoff
power-handoff:
	$(MAKE) --no-print-directory handoff handoff-fault $(POWER_GRADE) $(POWER_HANDOFF)

# CONGESTION OF THE TOP (R18 of the design review)
# The global route's overflow table of the build's top, and a map of the
# routed top's track use by layer (scripts/congestion_map.py), which goes
# into the record's folder of pictures. The fault run gives the map a DEF
# without its wires and must fail.
POWER_CONGESTION = $(POWER_BUILD_DIR)/congestion
POWER_CONGESTION_MAP ?= $(CURDIR)/doc/images/palmas_smx_power_congestion.png
.PHONY: power-congestion power-congestion-fault
power-congestion:
	mkdir -p $(POWER_CONGESTION)
	{ $(call grt_overflow,$(POWER_BUILD_DIR)/top-flow/orfs/logs/asap7/palmas_smx/base/5_1_grt.log); } > $(POWER_CONGESTION)/overflow.txt
	test -s $(POWER_CONGESTION)/overflow.txt && cat $(POWER_CONGESTION)/overflow.txt
	python3 scripts/congestion_map.py $(POWER_BUILD_TOP)/6_final.def $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(POWER_CONGESTION_MAP) > $(POWER_CONGESTION)/map.log; status=$$?; cat $(POWER_CONGESTION)/map.log; exit $$status

power-congestion-fault:
	mkdir -p $(POWER_CONGESTION)
	sed '/^NETS /,/^END NETS/{/ROUTED\|NEW/d}' $(POWER_BUILD_TOP)/6_final.def > $(POWER_CONGESTION)/no_wires.def
	! python3 scripts/congestion_map.py $(POWER_CONGESTION)/no_wires.def $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(POWER_CONGESTION)/fault.png > $(POWER_CONGESTION)/fault.log
	grep -E '^FAIL' $(POWER_CONGESTION)/fault.log

# EXTRACTION CORRELATION (R16 of the design review)
# The sign-off's extraction of the build's routed top (its run of
# palmas_smx_power) against the flow's, net by net (scripts/spef_correlation.py).
# The fault run reads a copy of the sign-off's file cut off in its middle
# and must fail.
POWER_CORRELATION = $(POWER_BUILD_DIR)/correlation
POWER_SIGNOFF_SPEF ?= $(CURDIR)/build/signoff/palmas_smx_power/parasitics/SS.spef
.PHONY: power-correlation power-correlation-fault
power-correlation:
	mkdir -p $(POWER_CORRELATION)
	python3 scripts/spef_correlation.py $(POWER_BUILD_TOP)/6_final.spef $(POWER_SIGNOFF_SPEF) > $(POWER_CORRELATION)/top.txt; \
	  status=$$?; cat $(POWER_CORRELATION)/top.txt; exit $$status

power-correlation-fault:
	mkdir -p $(POWER_CORRELATION)
	head -c $$(( $$(stat -c %s $(POWER_SIGNOFF_SPEF)) / 2 )) $(POWER_SIGNOFF_SPEF) > $(POWER_CORRELATION)/cut.spef
	! python3 scripts/spef_correlation.py $(POWER_BUILD_TOP)/6_final.spef $(POWER_CORRELATION)/cut.spef > $(POWER_CORRELATION)/fault.txt
	grep -E '^FAIL' $(POWER_CORRELATION)/fault.txt

# The build's hand-off views of the top against release 1.1's at the clock
# pins (R15): the clock-tree arcs at SS and FF (scripts/view_clock_compare.py).
.PHONY: power-view-clock
power-view-clock:
	$(foreach corner,ss ff,python3 scripts/view_clock_compare.py $(CURDIR)/build/handoff/palmas_smx/palmas_smx_$(corner).lib \
	  $(CURDIR)/build/handoff-power/palmas_smx/palmas_smx_$(corner).lib > $(POWER_ARRIVAL)/views_$(corner).txt \
	  || { cat $(POWER_ARRIVAL)/views_$(corner).txt; exit 1; }; echo "$(corner):"; cat $(POWER_ARRIVAL)/views_$(corner).txt;)

# The fault run reads a copy of the build's SS view without its clock-tree
# arcs and must fail.
.PHONY: power-view-clock-fault
power-view-clock-fault:
	sed '/clock_tree_path/d' $(CURDIR)/build/handoff-power/palmas_smx/palmas_smx_ss.lib > $(POWER_ARRIVAL)/views_fault.lib
	! python3 scripts/view_clock_compare.py $(CURDIR)/build/handoff/palmas_smx/palmas_smx_ss.lib $(POWER_ARRIVAL)/views_fault.lib \
	  > $(POWER_ARRIVAL)/views_fault.txt
	grep -E '^FAIL' $(POWER_ARRIVAL)/views_fault.txt

# THE TILE'S CLOCK INSERTION (release 1.5)
# The top keeps release 1.1's tree and port budgets, so the build's tile,
# with a netlist of its own, must keep its mean insertion at SS within
# 10 ps of release 1.1's routed and recovered tile, both as the stage
# report gives it (flow/smx_tile/report_stage.tcl). The fault run reads a
# copy of the build's report without that line and must fail.
POWER_INSERTION_REFERENCE = $(CURDIR)/build/tile/flow/reports/asap7/smx_tile/leakage/6_final_timing.rpt
POWER_INSERTION_BUILD = $(POWER_BUILD_DIR)/tile/flow/reports/asap7/smx_tile/leakage/6_final_timing.rpt
.PHONY: power-tile-insertion power-tile-insertion-fault
power-tile-insertion:
	python3 scripts/insertion_compare.py $(POWER_INSERTION_REFERENCE) $(POWER_INSERTION_BUILD)

power-tile-insertion-fault:
	mkdir -p $(POWER_BUILD_DIR)/insertion
	grep -v '^slow clock:' $(POWER_INSERTION_BUILD) > $(POWER_BUILD_DIR)/insertion/fault.rpt
	! python3 scripts/insertion_compare.py $(POWER_INSERTION_REFERENCE) $(POWER_BUILD_DIR)/insertion/fault.rpt \
	  > $(POWER_BUILD_DIR)/insertion/fault.txt 2>&1
	grep -E '^FAIL' $(POWER_BUILD_DIR)/insertion/fault.txt
