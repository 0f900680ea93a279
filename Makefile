include tools/flow.mk

TILE_BUILD ?= $(CURDIR)/build/tile
RTL_DIR ?= rtl
STAMPS = $(TILE_BUILD)/stamps
RESULTS = $(TILE_BUILD)/flow/results/asap7/smx_tile/base
PLACED_DEF = $(TILE_BUILD)/smx_tile_placed.def

TILE_MODULES = smx_pkg smx_arith_pkg smx_lane_pkg smx_tile smx_tile_control smx_clock_gate smx_lane \
  smx_scale_convert smx_tanh smx_reciprocal smx_cap_round smx_block_store smx_exp_fp8 smx_rescale \
  smx_row_sum smx_fp32_pack smx_shift_round
TILE_RTL = $(foreach module,$(TILE_MODULES),$(RTL_DIR)/$(module).sv)
FUNC_SDC ?= constraints/smx_tile_func.sdc
TILE_BASE_CONFIG = flow/smx_tile/config.mk
TILE_CONFIG ?= $(TILE_BASE_CONFIG)
# A grade that takes its pins from a released abstract (PIN_LEF in its
# config) names the abstract and the script here, so that they count; a
# build's own hooks count through TILE_EXTRA_INPUTS (from the floorplan on).
TILE_PIN_INPUTS ?=
TILE_EXTRA_INPUTS ?=

.PHONY: netlist-digest-fault
.PHONY: all tile synth-tile synth-tile-lanes1 floorplan-tile place-tile check-floorplan-tile-fault \
  slice-report-tile slice-report-tile-fault check-floorplan-tile equiv-tile \
  signoff-early-tile clean-tile cts-tile grt-tile route-tile finish-tile slice-report-tile-routed \
  tile-picture-final FORCE

all: tile

tile: place-tile slice-report-tile check-floorplan-tile equiv-tile signoff-early-tile

# CONTENT STAMPS
# stamp(name, files, words): the stamp file changes only when the files'
# content or the words change, so a stage that depends on it runs only then.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; then rm $(STAMPS)/$(1).new; \
	  else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; echo "$(1): inputs changed"; fi
endef

# config_part(heading): the hash of the config above that section heading.
# Each stage reads the config only up to the next stage's settings, so that
# a later stage's setting runs no earlier stage again.
# A grade's config, which includes the base one and overrides settings
# after it, counts for every stage.
config_part = $(shell { sed '/^\# $(1)$$/,$$d' $(TILE_BASE_CONFIG); \
  $(if $(filter-out $(TILE_BASE_CONFIG),$(TILE_CONFIG)),cat $(TILE_CONFIG);) } | sha256sum | cut -c1-64)

# RELEASED NETLISTS
# Whenever the 1100 grade is synthesized, its netlist must equal the
# released one byte for byte, so that a change made for another grade cannot
# reach the released logic: the tile release 1.1's, the top release 1.5's
# (the reset mends of smx_apb_regs and smx_status_sync). release_digest(netlist, kind)
# SMX_POWER changes the tile's RTL alone, so a top synthesized with it on
# the 1100 grade's tile views must still give the released netlist.
RELEASE_1_1_DIGESTS = $(CURDIR)/release/1.1/netlists.sha256
RELEASE_TOP_DIGESTS ?= $(CURDIR)/release/1.5/top_netlists.sha256
DIGEST_NEUTRAL_DEFINES = SMX_POWER
release_digest = $(if $(filter-out $(DIGEST_NEUTRAL_DEFINES),$(SYNTH_DEFINES)),echo "netlist digest: a build with $(SYNTH_DEFINES) is not the 1100 grade; not compared",\
  $(if $(and $(filter top-%,$(2)),$(TOP_DIGEST_WRITING)),echo "netlist digest: $(2) not compared while its digest is written",\
  $(CURDIR)/scripts/netlist_digest.sh $(1) $(2) $(if $(filter top-%,$(2)),$(RELEASE_TOP_DIGESTS),$(RELEASE_1_1_DIGESTS))))
# A build with a netlist of its own names its digest file and kind, which
# hold whatever its define (the low-power build, flow/grade_power.mk).
TILE_DIGESTS ?=
TILE_DIGEST_KIND ?= tile
tile_digest = $(if $(TILE_DIGESTS),$(CURDIR)/scripts/netlist_digest.sh $(1) $(TILE_DIGEST_KIND) $(TILE_DIGESTS),\
  $(call release_digest,$(1),tile))

# The fault changes one character of a copy of the tile's netlist.
netlist-digest-fault: $(STAMPS)/synth.done
	sed '0,/wire /s/wire /wire  /' $(TILE_BUILD)/synth/smx_tile.v > $(TILE_BUILD)/digest_fault.v
	! cmp -s $(TILE_BUILD)/synth/smx_tile.v $(TILE_BUILD)/digest_fault.v
	! scripts/netlist_digest.sh $(TILE_BUILD)/digest_fault.v tile $(RELEASE_1_1_DIGESTS)
	rm -f $(TILE_BUILD)/digest_fault.v

# The top's digests come from syntheses of their own on the 1100 grade's
# placed and routed tile (make place-tile and finish-tile first).
TOP_DIGEST_BUILD = $(CURDIR)/build/top-digest
.PHONY: top-netlist-digest-write
top-netlist-digest-write:
	rm -rf $(TOP_DIGEST_BUILD)
	for stage in 3_place 6_final; do \
	  $(MAKE) --no-print-directory top-synth TILE_STAGE=$$stage TOP_BUILD=$(TOP_DIGEST_BUILD)/$$stage TOP_DIGEST_WRITING=1 || exit 1; done
	mkdir -p $(dir $(RELEASE_TOP_DIGESTS))
	{ echo "# SHA-256 of the 1100 grade's synthesized top netlists, written by make"; \
	  echo "# top-netlist-digest-write (Makefile) on the tile's placed and routed views."; \
	  echo "$$(sha256sum $(TOP_DIGEST_BUILD)/3_place/synth/palmas_smx.v | cut -c1-64)  top-on-placed-tile"; \
	  echo "$$(sha256sum $(TOP_DIGEST_BUILD)/6_final/synth/palmas_smx.v | cut -c1-64)  top-on-routed-tile"; } > $(RELEASE_TOP_DIGESTS)
	cat $(RELEASE_TOP_DIGESTS)

# SYNTHESIS
$(STAMPS)/synth.sum: FORCE
	$(call stamp,synth,$(TILE_RTL) tools/synth.tcl tools/flow.mk $(FUNC_SDC) $(SYNTH_ACTIVITY),$(TILE_RTL)$(if $(SYNTH_DEFINES), $(SYNTH_DEFINES))$(if $(SYNTH_POWER_ARGS)$(SYNTH_GATE_ARGS), $(SYNTH_POWER_ARGS) $(SYNTH_GATE_ARGS)))

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	rm -rf $(TILE_BUILD)/synth && mkdir -p $(TILE_BUILD)/synth
	$(call synth_run,$(abspath $(TILE_RTL)),$(abspath $(FUNC_SDC)),$(TILE_BUILD)/synth)
	cat $(TILE_BUILD)/synth/count.txt
	$(call tile_digest,$(TILE_BUILD)/synth/smx_tile.v)
	$(call flow_run,do-yosys do-1_synth)
	touch $@

synth-tile: $(STAMPS)/synth.done

# A scratch copy of the RTL with one lane a tile, for the cell count that
# the lane count was chosen against.
synth-tile-lanes1:
	rm -rf $(TILE_BUILD)/lanes1 && mkdir -p $(TILE_BUILD)/lanes1/rtl $(TILE_BUILD)/lanes1/synth
	cp $(TILE_RTL) $(TILE_BUILD)/lanes1/rtl/
	sed -i 's/\(localparam int LANES *= *\)[0-9]*/\11/' $(TILE_BUILD)/lanes1/rtl/smx_pkg.sv
	grep -q 'LANES *= *1' $(TILE_BUILD)/lanes1/rtl/smx_pkg.sv
	$(call synth_run,$(addprefix $(TILE_BUILD)/lanes1/rtl/,$(notdir $(TILE_RTL))),$(abspath $(FUNC_SDC)),$(TILE_BUILD)/lanes1/synth)
	cat $(TILE_BUILD)/lanes1/synth/count.txt

# FLOORPLAN
FLOORPLAN_INPUTS = $(STAMPS)/synth.sum $(FUNC_SDC) flow/scripts/floorplan.tcl \
  flow/scripts/pins.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl tools/flow.mk $(TILE_PIN_INPUTS) $(TILE_EXTRA_INPUTS)

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(call config_part,CORNERS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(call flow_run,do-floorplan)
	touch $@

floorplan-tile: $(STAMPS)/floorplan.done

# PLACEMENT
# Pins are placed in the floorplan, so the stock pin placement step is a copy.
PLACE_INPUTS = $(STAMPS)/floorplan.sum flow/scripts/slice_place.tcl \
  flow/scripts/scan_stitch.tcl flow/smx_tile/report_place.tcl flow/smx_tile/write_def.tcl

$(STAMPS)/place.sum: $(STAMPS)/floorplan.done FORCE
	$(call stamp,place,$(PLACE_INPUTS),$(call config_part,CORNERS))

$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(call flow_run,do-3_1_place_gp_skip_io)
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(call flow_run,do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call pnr_script,flow/smx_tile/write_def.tcl,$(TILE_BUILD)/write_def.log,\
	  DATABASE=$(RESULTS)/3_place.odb DEF=$(PLACED_DEF))
	touch $@

place-tile: $(STAMPS)/place.done

# CLOCK TREE
# TILE_BACKEND=1 loads both corners from here on (see the config).
REPORTS = $(TILE_BUILD)/flow/reports/asap7/smx_tile/base
CTS_INPUTS = $(STAMPS)/place.sum $(FUNC_SDC) flow/smx_tile/pre_cts.tcl flow/smx_tile/post_cts.tcl \
  flow/smx_tile/report_stage.tcl

$(STAMPS)/cts.sum: $(STAMPS)/place.done FORCE
	$(call stamp,cts,$(CTS_INPUTS),$(call config_part,GLOBAL ROUTE))

$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(call flow_run,TILE_BACKEND=1 NUM_CORES=$(BACKEND_THREADS) do-cts)
	grep -E '^(slow|fast) ' $(REPORTS)/4_cts_timing.rpt
	touch $@

cts-tile: $(STAMPS)/cts.done

# GLOBAL ROUTE
# Detailed routing starts only where the global route passed its gate.
$(STAMPS)/grt.sum: $(STAMPS)/cts.done FORCE
	$(call stamp,grt,$(STAMPS)/cts.sum flow/smx_tile/post_grt.tcl,$(call config_part,DETAILED ROUTE))

$(STAMPS)/grt.done: $(STAMPS)/grt.sum
	$(call flow_run,TILE_BACKEND=1 NUM_CORES=$(BACKEND_THREADS) do-5_1_grt)
	grep -E '^(slow |fast |route gate)' $(REPORTS)/5_1_grt_timing.rpt
	$(call grt_overflow,$(TILE_BUILD)/flow/logs/asap7/smx_tile/base/5_1_grt.log)
	grep -q '^route gate: PASS' $(REPORTS)/5_1_grt_timing.rpt
	touch $@

grt-tile: $(STAMPS)/grt.done

# DETAILED ROUTE
$(STAMPS)/route.sum: $(STAMPS)/grt.done FORCE
	$(call stamp,route,$(STAMPS)/grt.sum,$(call config_part,FINISH))

$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(call flow_run,TILE_BACKEND=1 NUM_CORES=$(BACKEND_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

route-tile: $(STAMPS)/route.done

# FINISH
# Metal fill, the final database with its DEF, the extracted timing, and the GDS.
$(STAMPS)/finish.sum: $(STAMPS)/route.done FORCE
	$(call stamp,finish,$(STAMPS)/route.sum $(TILE_CONFIG) flow/smx_tile/final_timing.tcl)

$(STAMPS)/finish.done: $(STAMPS)/finish.sum
	$(call flow_run,TILE_BACKEND=1 NUM_CORES=$(BACKEND_THREADS) do-finish do-gds)
	grep -E '^(slow|fast) ' $(REPORTS)/6_final_timing.rpt
	touch $@

finish-tile: $(STAMPS)/finish.done

# SLICE REPORT
# slice-report-tile-fault moves one register in memory and must fail.
config_value = $(shell sed -n 's/^export $(1) = //p' $(TILE_BASE_CONFIG) $(filter-out $(TILE_BASE_CONFIG),$(TILE_CONFIG)) | tail -1)
SLICE_SETTINGS = SLICE_TOLERANCE=$(call config_value,SLICE_TOLERANCE) \
  SLICE_REGISTER_PATTERN='$(call config_value,SLICE_REGISTER_PATTERN)'

slice-report-tile: $(STAMPS)/place.done
	$(call pnr_script,flow/scripts/slice_report.tcl,$(TILE_BUILD)/slice_report_place.log,\
	  DATABASE=$(RESULTS)/3_place.odb $(SLICE_SETTINGS)) || { cat $(TILE_BUILD)/slice_report_place.log; exit 1; }
	sed -n '/^lane/,$$p' $(TILE_BUILD)/slice_report_place.log

slice-report-tile-fault: $(STAMPS)/place.done
	! $(call pnr_script,flow/scripts/slice_report.tcl,$(TILE_BUILD)/slice_report_fault.log,\
	  DATABASE=$(RESULTS)/3_place.odb $(SLICE_SETTINGS) SLICE_MOVE='*s0[0-9]_*' SLICE_MOVE_DISTANCE=3)
	grep -E '^(Moved|beyond|Slice report)' $(TILE_BUILD)/slice_report_fault.log

slice-report-tile-routed: $(STAMPS)/finish.done
	$(call pnr_script,flow/scripts/slice_report.tcl,$(TILE_BUILD)/slice_report_routed.log,\
	  DATABASE=$(RESULTS)/6_final.odb $(SLICE_SETTINGS)) || { cat $(TILE_BUILD)/slice_report_routed.log; exit 1; }
	sed -n '/^lane/,$$p' $(TILE_BUILD)/slice_report_routed.log

# PICTURE
# OpenROAD draws the routed tile from its final DEF.
tile-picture-final: $(STAMPS)/finish.done
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_DEF=$(RESULTS)/6_final.def \
	TILE_PICTURE=$(or $(TILE_PICTURE_FILE),$(CURDIR)/doc/images/smx_tile_routed.png) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/smx_tile/picture.tcl > $(TILE_BUILD)/picture_final.log 2>&1 \
	  || { tail -5 $(TILE_BUILD)/picture_final.log; exit 1; }

# FLOORPLAN CHECK
# check-floorplan-tile-fault moves one pin in memory and must fail.
CHECK_SETTINGS = DATABASE=$(RESULTS)/3_place.odb CONFIG=$(TILE_BASE_CONFIG) PACKAGE=$(RTL_DIR)/smx_pkg.sv \
  FROZEN_OUTLINE="$(FROZEN_OUTLINE)"
# A drop-in build names the released outline that it keeps (flow/grade_power.mk).
FROZEN_OUTLINE ?=

check-floorplan-tile: $(STAMPS)/place.done
	$(call pnr_script,scripts/check_floorplan.tcl,$(TILE_BUILD)/check_floorplan.log,$(CHECK_SETTINGS)) \
	  || { grep -E '^(pass|FAIL|Floorplan)' $(TILE_BUILD)/check_floorplan.log; exit 1; }
	grep -E '^(pass|FAIL|Floorplan)' $(TILE_BUILD)/check_floorplan.log

check-floorplan-tile-fault: $(STAMPS)/place.done
	! $(call pnr_script,scripts/check_floorplan.tcl,$(TILE_BUILD)/check_floorplan_fault.log,$(CHECK_SETTINGS) FAULT=pin)
	grep -E '^(Moved|FAIL|Floorplan)' $(TILE_BUILD)/check_floorplan_fault.log

# EQUIVALENCE
# The synthesized netlist and the placed one, each against the RTL. The
# placed netlist is compared with scan shift off and without the scan outputs.
EQUIV = $(realpath $(TILE_BUILD))/equiv

$(STAMPS)/equiv_synth.done: $(STAMPS)/synth.done
	rm -rf $(EQUIV)/synth && mkdir -p $(EQUIV)/synth/in
	$(call equiv_ref,$(abspath $(TILE_RTL)),$(EQUIV)/synth/in/ref.v,)
	cp $(TILE_BUILD)/synth/smx_tile.v $(EQUIV)/synth/in/smx_tile.v
	cp -r $(TILE_BUILD)/synth/hints $(EQUIV)/synth/in/hints
	$(call equiv_job,$(EQUIV)/synth/job.yaml,smx_tile.v,hints,)
	$(call equiv_run,$(EQUIV)/synth)
	touch $@

$(STAMPS)/equiv_place.done: $(STAMPS)/place.done
	rm -rf $(EQUIV)/place && mkdir -p $(EQUIV)/place/in
	$(call equiv_ref,$(abspath $(TILE_RTL)),$(EQUIV)/place/in/ref.v,$(EQUIV_WITHOUT_SCAN_OUTPUTS))
	$(call pnr_script,flow/smx_tile/write_netlist.tcl,$(EQUIV)/place/write_netlist.log,\
	  DATABASE=$(RESULTS)/3_place.odb NETLIST=$(EQUIV)/place/in/smx_tile_placed.v REMOVE_PORTS='scan_out*')
	cp -r $(TILE_BUILD)/synth/hints $(EQUIV)/place/in/hints
	$(call equiv_job,$(EQUIV)/place/job.yaml,smx_tile_placed.v,hints,$(EQUIV_SHIFT_OFF))
	$(call equiv_run,$(EQUIV)/place)
	touch $@

equiv-tile: $(STAMPS)/equiv_synth.done $(STAMPS)/equiv_place.done

# EARLY SIGN-OFF
SIGNOFF_TILE ?= signoff/smx_tile.toml
SIGNOFF_EARLY_TILE ?= build/signoff-early-tile

signoff-early-tile: $(STAMPS)/place.done
	$(call signoff_early,$(SIGNOFF_TILE),$(PLACED_DEF),$(SIGNOFF_EARLY_TILE))

clean-tile:
	rm -rf $(TILE_BUILD)/synth $(TILE_BUILD)/lanes1 $(TILE_BUILD)/flow $(TILE_BUILD)/equiv $(STAMPS)

# CONTINUOUS INTEGRATION
# The README's test command. The function checks of both levels run side
# by side with the layout stages; each step fails the run.
CI_OUT = build/ci
CI_JOBS ?= 4

.PHONY: ci ci-model ci-lane ci-bench ci-function-tile ci-function-top ci-layout ci-faults signoff \
  ci-function-tile-1250 ci-function-top-1250 ci-layout-1250 ci-function-tile-power ci-function-top-power

ci: ci-model ci-lane ci-bench
	$(MAKE) --no-print-directory -j 8 ci-function-tile ci-function-top ci-function-tile-1250 ci-function-top-1250 \
	  ci-function-tile-power ci-function-top-power ci-layout ci-layout-1250 ci-layout-power
	$(MAKE) --no-print-directory ci-early-top-power ci-faults

ci-model:
	python3 model/smx_model.py --selftest
	python3 model/word_lengths.py --no-write > /dev/null
	python3 tests/cases/make_cases.py --check
	python3 tests/tile_bench/make_vectors.py --check
	python3 tests/tile_bench/make_workload.py

ci-lane:
	tests/lane/run.sh
	DEFINES=SMX_POWER BUILD=build/lane-power tests/lane/run.sh

ci-bench:
	tools/bench.sh

ci-function-tile:
	signoff run signoff/smx_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function-tile

ci-function-top:
	signoff run signoff/palmas_smx.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function-top

ci-function-tile-1250:
	signoff run signoff/smx_tile_1250.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function-tile-1250

ci-function-top-1250:
	signoff run signoff/palmas_smx_1250.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function-top-1250

# The low-power build's function checks (its layout steps in CI are in
# flow/grade_power.mk).
ci-function-tile-power:
	signoff run signoff/smx_tile_power.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function-tile-power

ci-function-top-power:
	signoff run signoff/palmas_smx_power.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function-top-power

# The 1250 grade's tile through placement, with its equivalence proofs and
# early sign-off.
ci-layout-1250:
	$(MAKE) --no-print-directory tile $(GRADE_1250)

ci-layout:
	$(MAKE) --no-print-directory tile reset-sim crossing-sim
	$(MAKE) --no-print-directory top-views top-synth equiv-top top-place top-placed-def top-early-placed
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-top

ci-faults: slice-report-tile-fault check-floorplan-tile-fault scan-shift-tile-fault reset-sim-fault crossing-sim-fault \
  flat-timing-ss-fault vt-share-fault utilization-fault equiv-top-fault netlist-digest-fault

# FULL SIGN-OFF
# Both levels to GDS as release 1.0, the top on the routed tile's views;
# then the leakage ECO of each level (release 1.1), the sign-off command on
# the ECO's configurations, the checks of our own on the swapped layouts,
# and release 1.1's hand-off. Then the same for the 1250 grade (release
# 1.2) in its own build folders (flow/grade_1250.mk). Every step runs, and the target fails at the
# end if any of them failed. The four configurations are judged at the
# release bars, which compare every figure with runs/signoff.csv. With
# SIGNOFF_RELEASE= they are judged without the bars, and SIGNOFF_RECORD=--record
# then writes the figures into runs/signoff.csv. Release 1.0's
# configurations (signoff/smx_tile.toml, signoff/palmas_smx.toml) run on the
# same build afterwards. Then the 1100 grade's low-power build (releases
# 1.4 and 1.5, flow/grade_power.mk) in build/power: its layouts, the top's
# sizing and both levels' leakage recovery, its two configurations at the
# release bars, its scan, reset and own checks, the review rows R15, R16,
# R18 and R20 to R24, the breakdown by reach, and its hand-off.
# The utilization targets are those of the start, so that check reads the
# placed databases.
SIGNOFF_RELEASE ?= --release
# A release run compares its figures with runs/signoff.csv and refuses to
# write them, so SIGNOFF_RECORD takes effect only with SIGNOFF_RELEASE=.
SIGNOFF_RECORD_RUN = $(if $(SIGNOFF_RELEASE),,$(SIGNOFF_RECORD))
OWN_ROUTED_CHECKS = flat-timing-ss flat-timing-ff power-ratio vt-share leakage-ratio
SIGNOFF_STEPS_1100 = \
  "tile layout:$(MAKE) --no-print-directory finish-tile slice-report-tile slice-report-tile-routed tile-picture-final" \
  "top layout:$(MAKE) --no-print-directory equiv-top top-finish top-gds-dedupe-fault top-picture-final TILE_STAGE=6_final" \
  "leakage ECO:$(MAKE) --no-print-directory eco slice-report-tile-leakage release-lef netlist-digest-fault" \
  "tile sign-off:signoff run signoff/smx_tile_leakage.toml $(SIGNOFF_RELEASE) -j $(CI_JOBS) $(SIGNOFF_RECORD_RUN)" \
  "top sign-off:signoff run signoff/palmas_smx_leakage.toml $(SIGNOFF_RELEASE) -j $(CI_JOBS) $(SIGNOFF_RECORD_RUN)" \
  "scan shift:$(MAKE) --no-print-directory scan-shift-tile scan-shift-top SCAN_STAGE=6_final SCAN_VARIANT=leakage" \
  "reset simulation:$(MAKE) --no-print-directory reset-sim crossing-sim crossing-sim-fault" \
  "own checks:$(MAKE) --no-print-directory $(OWN_ROUTED_CHECKS) OWN_STAGE=leakage" \
  "own checks' faults:$(MAKE) --no-print-directory $(addsuffix -fault,$(OWN_ROUTED_CHECKS)) OWN_STAGE=leakage" \
  "utilization:$(MAKE) --no-print-directory utilization utilization-fault" \
  "hand-off:$(MAKE) --no-print-directory handoff" \
  "hand-off fault:$(MAKE) --no-print-directory handoff-fault"
SIGNOFF_STEPS_1250 = \
  "1250 layout:$(MAKE) --no-print-directory grade-1250-top grade-1250-pictures" \
  "1250 leakage ECO:$(MAKE) --no-print-directory grade-1250-eco" \
  "1250 tile sign-off:signoff run signoff/smx_tile_1250.toml $(SIGNOFF_RELEASE) -j $(CI_JOBS) $(SIGNOFF_RECORD_RUN)" \
  "1250 top sign-off:signoff run signoff/palmas_smx_1250.toml $(SIGNOFF_RELEASE) -j $(CI_JOBS) $(SIGNOFF_RECORD_RUN)" \
  "1250 scan shift:$(MAKE) --no-print-directory grade-1250-scan" \
  "1250 reset simulation:$(MAKE) --no-print-directory grade-1250-reset" \
  "1250 own checks:$(MAKE) --no-print-directory grade-1250-own-checks" \
  "1250 hand-off:$(MAKE) --no-print-directory grade-1250-handoff"
SIGNOFF_STEPS_POWER = \
  "power layout:$(MAKE) --no-print-directory power-top power-pictures" \
  "power leakage ECO:$(MAKE) --no-print-directory power-eco" \
  "power tile sign-off:signoff run signoff/smx_tile_power.toml $(SIGNOFF_RELEASE) -j $(CI_JOBS) $(SIGNOFF_RECORD_RUN)" \
  "power top sign-off:signoff run signoff/palmas_smx_power.toml $(SIGNOFF_RELEASE) -j $(CI_JOBS) $(SIGNOFF_RECORD_RUN)" \
  "power scan shift:$(MAKE) --no-print-directory power-scan" \
  "power reset simulation:$(MAKE) --no-print-directory power-reset" \
  "power own checks:$(MAKE) --no-print-directory power-own-checks" \
  "power review rows:$(MAKE) --no-print-directory -k power-clock-arrival-fault power-root-trim-fault power-breakdown-fault power-congestion \
    power-congestion-fault power-correlation power-correlation-fault power-tile-insertion power-tile-insertion-fault \
    power-size-fault" \
  "power reach:$(MAKE) --no-print-directory -k power-reach-activity-fault power-slack-bands power-slack-bands-fault \
    power-spine-buffers power-spine-buffers-fault" \
  "power hand-off:$(MAKE) --no-print-directory power-handoff power-view-clock power-view-clock-fault"

# The 1100 grade's steps come first, since both other builds read its
# layouts; then the 1250 grade's and the low-power build's run side by side
# (each in its own build folders, at the same pinned thread counts), each
# into a log of its own under build/signoff-steps, which is printed when
# both have ended.
SIGNOFF_GROUP_LOGS = build/signoff-steps
signoff:
	@$(if $(and $(SIGNOFF_RELEASE),$(SIGNOFF_RECORD)),echo "make signoff: the release runs compare their figures with runs/signoff.csv; $(SIGNOFF_RECORD) is not passed";)
	@rm -rf $(SIGNOFF_GROUP_LOGS) && mkdir -p $(SIGNOFF_GROUP_LOGS); \
	steps() { group=$$1; shift; : > $(SIGNOFF_GROUP_LOGS)/$$group.failed; for step in "$$@"; do \
	  echo "== $${step%%:*} ($$(date -u +%T))"; \
	  sh -c "$${step#*:}" || echo "$${step%%:*}" >> $(SIGNOFF_GROUP_LOGS)/$$group.failed; \
	done; echo "== $$group steps ended ($$(date -u +%T))"; }; \
	steps 1100 $(SIGNOFF_STEPS_1100); \
	steps 1250 $(SIGNOFF_STEPS_1250) > $(SIGNOFF_GROUP_LOGS)/1250.log 2>&1 & \
	steps power $(SIGNOFF_STEPS_POWER) > $(SIGNOFF_GROUP_LOGS)/power.log 2>&1; \
	wait; cat $(SIGNOFF_GROUP_LOGS)/1250.log $(SIGNOFF_GROUP_LOGS)/power.log; \
	failed=$$(cat $(SIGNOFF_GROUP_LOGS)/1100.failed $(SIGNOFF_GROUP_LOGS)/1250.failed $(SIGNOFF_GROUP_LOGS)/power.failed | paste -sd, | sed 's/,/, /g'); \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

FORCE:

-include flow/palmas_smx/top.mk
-include flow/eco/eco.mk
-include tools/checks.mk
-include tools/own_checks.mk
-include tools/handoff.mk
-include flow/grade_1250.mk
-include flow/grade_power.mk
-include flow/eco/size_eco.mk
-include flow/power_reach.mk
-include flow/power_reach_layout.mk
