# THE 1250 GRADE (release 1.2)
# The same make targets as the 1100 grade, in build folders of the grade's
# own, with its define, SDCs, flow configs and threshold voltages.
# Include after the other make files.
# The top's leakage recovery and its setup repair read the SDCs again on the
# extracted wires (ECO_TOP_SDC_ON_WIRES), as the low-power build's do: read
# before the wires, the port budgets counted from u_rst_sync.first_stage,
# which on release 1.5's netlist gave scan_out[2] 17.5 ps of setup slack
# where the extracted wires' own pick (u_config_sync.next_cap[8]) gave
# -19.1 ps, so the swap took that path's six buffers from SLVT to RVT and
# flat timing read -12.2 ps there. Read on the wires, the flat timing's own
# pick still differs (prob_data[147] at -6.1 ps where the swap's repair read
# 10 ps or more), so the chains behind the output ports also keep their
# cells (ECO_TOP_KEEP_PORT_CHAINS), as in the low-power build's sizing.
GRADE_1250_BUILD ?= $(CURDIR)/build/g1250
GRADE_1250_TRIAL_BUILD ?= $(CURDIR)/build/g1250-trial

# grade_1250_settings(build folder, defines, layout flavours)
grade_1250_settings = TILE_BUILD=$(1)/tile TOP_BUILD=$(1)/top-flow \
  TILE_CONFIG=flow/smx_tile_1250/config.mk FUNC_SDC=constraints/smx_tile_1250_func.sdc \
  TILE_SDC=$(CURDIR)/constraints/smx_tile_1250_func.sdc \
  TOP_CONFIG=$(CURDIR)/flow/palmas_smx_1250/config.mk \
  TOP_SDC=$(CURDIR)/constraints/palmas_smx_1250_func.sdc \
  TOP_SDC_SHIFT=$(CURDIR)/constraints/palmas_smx_1250_shift.sdc \
  TILE_RESULTS=$(1)/tile/flow/results/asap7/smx_tile/base \
  SYNTH_DEFINES="$(2)" LAYOUT_VTS="$(3)" \
  TILE_PIN_INPUTS="$(CURDIR)/release/1.1/smx_tile.lef $(CURDIR)/flow/scripts/pins_from_lef.tcl" \
  TOP_PIN_INPUTS="$(CURDIR)/release/1.1/palmas_smx.lef $(CURDIR)/flow/scripts/pins_from_lef.tcl" \
  SIGNOFF_TILE=signoff/smx_tile_1250.toml SIGNOFF_EARLY_TILE=build/signoff-early-tile-1250 \
  SIGNOFF_TOP=signoff/palmas_smx_1250.toml TOP_EARLY=$(CURDIR)/build/signoff-early-top-1250 \
  CHECKS_BUILD=$(1)/checks OWN_BUILD='$(1)/own-checks-$$(OWN_STAGE)' \
  OWN_SDC=$(CURDIR)/constraints/palmas_smx_1250_func.sdc \
  ECO_GRADE=1250 ECO_FIRST_SWAP="SL L" ECO_TOP_REPAIR="10 18" ECO_TOP_SDC_ON_WIRES=1 ECO_TOP_KEEP_PORT_CHAINS=1 ECO_FLAT_ENDPOINTS=$(1)/own-checks-routed/flat_tile_endpoints_ss.txt \
  ECO_SIGNOFF_TILE_TIMING=build/signoff-1250-base/smx_tile/timing \
  ECO_SIGNOFF_TOP_TIMING=build/signoff-1250-base/palmas_smx/timing

GRADE_1250 = $(call grade_1250_settings,$(GRADE_1250_BUILD),SMX_GRADE_1250,LVT RVT SLVT)

# TRIAL
# Release 1.1's RTL (no define) and flavours, laid out at 800 ps through
# placement at both levels (runs/grade_1250_trial.rst).
GRADE_1250_TRIAL = $(call grade_1250_settings,$(GRADE_1250_TRIAL_BUILD),,LVT RVT)

.PHONY: grade-1250-trial grade-1250-trial-tile grade-1250-trial-top

grade-1250-trial-tile:
	$(MAKE) --no-print-directory place-tile $(GRADE_1250_TRIAL)

grade-1250-trial-top: grade-1250-trial-tile
	$(MAKE) --no-print-directory top-views top-synth top-place $(GRADE_1250_TRIAL)

grade-1250-trial: grade-1250-trial-top

# THE GRADE THROUGH PLACEMENT
.PHONY: grade-1250-place grade-1250-place-tile

grade-1250-place-tile:
	$(MAKE) --no-print-directory place-tile $(GRADE_1250)

grade-1250-place: grade-1250-place-tile
	$(MAKE) --no-print-directory top-views top-synth top-place $(GRADE_1250)

# THE GRADE TO GDS
.PHONY: grade-1250-tile grade-1250-top

grade-1250-tile:
	$(MAKE) --no-print-directory finish-tile slice-report-tile slice-report-tile-routed $(GRADE_1250)

grade-1250-top: grade-1250-tile
	$(MAKE) --no-print-directory equiv-top top-finish TILE_STAGE=6_final $(GRADE_1250)

# GUARD BANDS OF THE GRADE'S LEAKAGE RECOVERY
# Against sign-off timing runs of the grade's routed layouts (before the
# recovery) in build/signoff-1250-base:
#   signoff run signoff/smx_tile_1250.toml --only slack -D variant=base --out build/signoff-1250-base/smx_tile
#   signoff run signoff/palmas_smx_1250.toml --only slack -D variant=base -D views=tile-views --out build/signoff-1250-base/palmas_smx
.PHONY: grade-1250-guard-bands grade-1250-guard-bands-tile grade-1250-guard-bands-top

grade-1250-guard-bands: grade-1250-guard-bands-tile grade-1250-guard-bands-top

grade-1250-guard-bands-tile grade-1250-guard-bands-top: grade-1250-guard-bands-%:
	$(MAKE) --no-print-directory eco-guard-bands-$* $(GRADE_1250)

# THE GRADE'S LEAKAGE RECOVERY
.PHONY: grade-1250-eco-tile grade-1250-eco

grade-1250-eco-tile:
	$(MAKE) --no-print-directory eco-tile slice-report-tile-leakage $(GRADE_1250)

grade-1250-eco:
	$(MAKE) --no-print-directory eco slice-report-tile-leakage $(GRADE_1250)

# THE GRADE'S CHECKS, PICTURES AND HAND-OFF
# The layouts' pictures, the scan shift and reset simulations, our own
# checks on the recovered layouts with their fault runs, and the views of
# release 1.2 in build/handoff-1250.
GRADE_1250_OWN_CHECKS = flat-timing-ss flat-timing-ff power-ratio vt-share
GRADE_1250_HANDOFF = HANDOFF_RELEASE=1.6 HANDOFF_GRADE=1250 HANDOFF_DIR=$(CURDIR)/build/handoff-1250 \
  HANDOFF_POWER_LOG=$(GRADE_1250_BUILD)/own-checks-leakage/power_ratio.log \
  HANDOFF_NETLIST_SUMS=$(GRADE_1250_BUILD)/own-checks-leakage/netlists.sum

.PHONY: grade-1250-pictures grade-1250-scan grade-1250-reset grade-1250-own-checks grade-1250-handoff

grade-1250-pictures:
	$(MAKE) --no-print-directory tile-picture-final $(GRADE_1250) \
	  TILE_PICTURE_FILE=$(CURDIR)/doc/images/smx_tile_1250_routed.png
	$(MAKE) --no-print-directory top-picture-final TILE_STAGE=6_final $(GRADE_1250) \
	  TOP_PICTURE_FILE=$(CURDIR)/doc/images/palmas_smx_1250_routed.png

grade-1250-scan:
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-top SCAN_STAGE=6_final SCAN_VARIANT=leakage $(GRADE_1250)

grade-1250-reset:
	$(MAKE) --no-print-directory reset-sim reset-sim-fault $(GRADE_1250) RESET_SIM_OPTIONS=-DSMX_GRADE_1250

grade-1250-own-checks:
	$(MAKE) --no-print-directory $(GRADE_1250_OWN_CHECKS) utilization OWN_STAGE=leakage $(GRADE_1250)
	$(MAKE) --no-print-directory $(addsuffix -fault,$(GRADE_1250_OWN_CHECKS)) utilization-fault OWN_STAGE=leakage $(GRADE_1250)

grade-1250-handoff:
	$(MAKE) --no-print-directory handoff handoff-fault $(GRADE_1250) $(GRADE_1250_HANDOFF)

# Any target in the grade's settings: make grade-1250-run GRADE_TARGETS='...'
.PHONY: grade-1250-run
grade-1250-run:
	$(MAKE) --no-print-directory $(GRADE_TARGETS) $(GRADE_1250)
