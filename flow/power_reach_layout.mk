# WHAT A LAYOUT LEVER CAN STILL REACH (release 1.5)
# The power of the low-power build's cells by their worst setup slack in
# the flat run at SS, and the spine's added cells by the interface of the
# nets they drive, for release 1.1 and the build. Run beside the Makefile:
# make -f Makefile -f flow/power_reach_layout.mk TARGET
POWER_BUILD_DIR ?= $(CURDIR)/build/power
REACH_OUT ?= $(POWER_BUILD_DIR)/reach-layout
REACH_TABLES ?= $(POWER_BUILD_DIR)/breakdown
REACH_BUILD_TILE ?= $(POWER_BUILD_DIR)/tile/flow/results/asap7/smx_tile/leakage
REACH_BUILD_TOP ?= $(POWER_BUILD_DIR)/top-flow/orfs/results/asap7/palmas_smx/leakage
REACH_RELEASE_TILE ?= $(CURDIR)/build/tile/flow/results/asap7/smx_tile/leakage
REACH_RELEASE_TOP ?= $(CURDIR)/build/top-flow/orfs/results/asap7/palmas_smx/leakage
REACH_SDC ?= $(CURDIR)/constraints/palmas_smx_func.sdc

# SLACK OF EVERY CELL
# One flat run at SS a build, one at a time: each holds about 2 GB.
# reach_slacks(tile results, top results, table)
reach_slacks = mkdir -p $(REACH_OUT) && $(call pnr_script,scripts/slack_bands.tcl,$(basename $(3)).log,\
  CORNER=ss LIBERTY="$(call top_corner_libs,SS,LVT RVT SLVT)" TILE_NETLIST=$(1)/6_final.v TILE_SPEF=$(1)/6_final.spef \
  TOP_NETLIST=$(2)/6_final.v TOP_SPEF=$(2)/6_final.spef SDC=$(REACH_SDC) PROPAGATED_CLOCKS=1 OUT=$(3)) \
  || { grep -E '^(FAIL|Slack by cell)' $(basename $(3)).log; exit 1; }; grep -E '^(cells|Slack by cell)' $(basename $(3)).log

REACH_BUILD_SLACKS = $(REACH_OUT)/slack_build_ss.tsv
REACH_RELEASE_SLACKS = $(REACH_OUT)/slack_release-1.1_ss.tsv

$(REACH_BUILD_SLACKS): scripts/slack_bands.tcl $(REACH_SDC) $(addprefix $(REACH_BUILD_TILE)/6_final.,v spef) \
  $(addprefix $(REACH_BUILD_TOP)/6_final.,v spef)
	$(call reach_slacks,$(REACH_BUILD_TILE),$(REACH_BUILD_TOP),$@)

$(REACH_RELEASE_SLACKS): scripts/slack_bands.tcl $(REACH_SDC) $(addprefix $(REACH_RELEASE_TILE)/6_final.,v spef) \
  $(addprefix $(REACH_RELEASE_TOP)/6_final.,v spef) | $(REACH_BUILD_SLACKS)
	$(call reach_slacks,$(REACH_RELEASE_TILE),$(REACH_RELEASE_TOP),$@)

# POWER BY SLACK BAND
# A tile cell takes its worst slack over the sixteen copies; its power is
# that of the tile bench's workload replay, the spine's that of the top
# bench's workload run. The fault run reads a slack table with one row cut
# short, and a flat run without the tile's parasitics.
reach_bands = python3 scripts/slack_bands.py --slacks $(1) --tile-table $(REACH_TABLES)/$(2)/tile/workload.tsv \
  --block-table $(REACH_TABLES)/$(2)/block/workload.tsv --liberty $(call top_corner_libs,TT,LVT RVT SLVT) \
  --dont-use '$(PLATFORM_DONT_USE)'
.PHONY: power-slack-bands power-slack-bands-fault

power-slack-bands: $(REACH_BUILD_SLACKS) $(REACH_RELEASE_SLACKS)
	$(call reach_bands,$(REACH_BUILD_SLACKS),build) --out $(REACH_OUT)/bands_build.rst > $(REACH_OUT)/bands_build.log; \
	  status=$$?; cat $(REACH_OUT)/bands_build.log; test $$status -eq 0
	$(call reach_bands,$(REACH_RELEASE_SLACKS),release-1.1) --out $(REACH_OUT)/bands_release-1.1.rst \
	  > $(REACH_OUT)/bands_release-1.1.log; status=$$?; cat $(REACH_OUT)/bands_release-1.1.log; test $$status -eq 0

power-slack-bands-fault: $(REACH_BUILD_SLACKS)
	awk -F'\t' 'NR == 20 { NF = 2 } { print }' OFS='\t' $(REACH_BUILD_SLACKS) > $(REACH_OUT)/fault_slacks.tsv
	! $(call reach_bands,$(REACH_OUT)/fault_slacks.tsv,build) > $(REACH_OUT)/fault_bands.log
	grep -E '^FAIL' $(REACH_OUT)/fault_bands.log
	! $(call pnr_script,scripts/slack_bands.tcl,$(REACH_OUT)/fault_slacks.log,\
	  CORNER=ss LIBERTY="$(call top_corner_libs,SS,LVT RVT SLVT)" TILE_NETLIST=$(REACH_BUILD_TILE)/6_final.v \
	  TILE_SPEF=$(REACH_OUT)/missing.spef TOP_NETLIST=$(REACH_BUILD_TOP)/6_final.v TOP_SPEF=$(REACH_BUILD_TOP)/6_final.spef \
	  SDC=$(REACH_SDC) PROPAGATED_CLOCKS=1 OUT=$(REACH_OUT)/fault_slacks_out.tsv)
	grep -E '^FAIL' $(REACH_OUT)/fault_slacks.log

# THE SPINE'S ADDED CELLS BY INTERFACE
# Each cell by the tile pins, ports or registers that its net reaches
# through other added cells, with the routed length and wire capacitance
# of the nets that it drives and its slack. The fault run reads a block
# table with one row cut short.
reach_spine = python3 scripts/spine_buffers.py \
  --build release-1.1 $(1) $(REACH_RELEASE_TOP)/6_final.def $(REACH_RELEASE_TOP)/6_final.spef $(REACH_RELEASE_SLACKS) \
  --build build $(REACH_TABLES)/build/block/workload.tsv $(REACH_BUILD_TOP)/6_final.def $(REACH_BUILD_TOP)/6_final.spef \
  $(REACH_BUILD_SLACKS)
.PHONY: power-spine-buffers power-spine-buffers-fault

power-spine-buffers: $(REACH_BUILD_SLACKS) $(REACH_RELEASE_SLACKS)
	$(call reach_spine,$(REACH_TABLES)/release-1.1/block/workload.tsv) --out $(REACH_OUT)/spine_buffers.rst \
	  > $(REACH_OUT)/spine_buffers.log; status=$$?; cat $(REACH_OUT)/spine_buffers.log; test $$status -eq 0

power-spine-buffers-fault: $(REACH_BUILD_SLACKS) $(REACH_RELEASE_SLACKS)
	awk -F'\t' 'NR == 20 { NF = 5 } { print }' OFS='\t' $(REACH_TABLES)/release-1.1/block/workload.tsv \
	  > $(REACH_OUT)/fault_block.tsv
	! $(call reach_spine,$(REACH_OUT)/fault_block.tsv) > $(REACH_OUT)/fault_spine.log
	grep -E '^FAIL' $(REACH_OUT)/fault_spine.log
