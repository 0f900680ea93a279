# THE 1250 GRADE (release 1.2)
# The same make targets as the 1100 grade, in build folders of the grade's
# own, with its define, SDCs, flow configs and threshold voltages.
# Include after the other make files.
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
  SIGNOFF_TILE=signoff/smx_tile_1250.toml SIGNOFF_EARLY_TILE=build/signoff-early-tile-1250 \
  SIGNOFF_TOP=signoff/palmas_smx_1250.toml TOP_EARLY=$(CURDIR)/build/signoff-early-top-1250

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
