# SIMULATOR
SIM_EXE = poppy
CHECK_THREADS = 2
CHECKS_BUILD ?= $(CURDIR)/build/checks
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS = $(CHECKS_BUILD)/cells

# sim_run(file list, top, log, extra options)
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) --cache $(CHECKS_BUILD)/sim_cache $(4) > $(3) 2>&1

.PHONY: scan-shift-tile scan-shift-tile-fault scan-shift-top reset-sim reset-sim-fault crossing-sim crossing-sim-fault

# GATE MODELS
# The kit's models at every threshold voltage, with a delay on flop outputs.
$(GATE_MODELS)/models.done: tests/scan/cell_models.py
	python3 tests/scan/cell_models.py --models $(CELL_MODELS) --out $(GATE_MODELS)
	touch $@

# SCAN SHIFT
# scan_trace(netlists, level, chains, folder, extra options) writes the
# chain file, the bench's parameters and the harness of the level.
scan_trace = python3 tests/scan/scan_chains.py $(foreach netlist,$(1),--netlist $(netlist)) \
  --top $(2) --chains $(3) --cells $(GATE_MODELS)/*.v --out $(4) $(5)

# scan_files(netlists, folder)
scan_files = { echo $(2)/scan_shift_dut.sv; echo tests/scan/scan_shift_tb.sv; printf '%s\n' $(1); \
  printf -- '-v %s\n' $(GATE_MODELS)/*.v; } > $(2)/files.f

# Cell models run without their specify blocks.
scan_sim = $(call sim_run,$(1)/files.f,scan_shift_tb,$(1)/sim.log,-I$(1) -nospecify)

# The chains are read from the placed databases, or from the routed ones
# with SCAN_STAGE=6_final, and from the leakage ECO's with SCAN_STAGE=6_final
# SCAN_VARIANT=leakage.
SCAN_STAGE ?= 3_place
SCAN_VARIANT ?= base
SCAN_TILE_RESULTS = $(TILE_BUILD)/flow/results/asap7/smx_tile/$(SCAN_VARIANT)
SCAN_TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/palmas_smx/$(SCAN_VARIANT)
SCAN_TILE_DONE = $(STAMPS)/$(if $(filter leakage,$(SCAN_VARIANT)),eco,$(if $(filter 6_final,$(SCAN_STAGE)),finish,place)).done
SCAN_TILE = $(CHECKS_BUILD)/scan-tile-$(SCAN_STAGE)$(if $(filter leakage,$(SCAN_VARIANT)),-leakage)
SCAN_TILE_NETLIST = $(SCAN_TILE)/smx_tile.v
SCAN_TILE_CHAINS = $(shell sed -n 's/.*TILE_SCAN_CHAINS *= *\([0-9]*\).*/\1/p' $(RTL_DIR)/smx_pkg.sv)
SCAN_TOP_CHAINS = $(shell sed -n 's/.*TILES *= *\([0-9]*\).*/\1/p' $(RTL_DIR)/smx_pkg.sv | head -1)
SCAN_STITCH_LOG = $(TILE_BUILD)/flow/logs/asap7/smx_tile/base/3_3_place_gp.log

$(SCAN_TILE_NETLIST): private THREADS = $(CHECK_THREADS)
$(SCAN_TILE_NETLIST): $(SCAN_TILE_DONE)
	mkdir -p $(SCAN_TILE)
	$(call pnr_script,flow/smx_tile/write_netlist.tcl,$(SCAN_TILE)/write_netlist.log,\
	  DATABASE=$(SCAN_TILE_RESULTS)/$(SCAN_STAGE).odb NETLIST=$@ REMOVE_PORTS=none)

scan-shift-tile: $(SCAN_TILE_NETLIST) $(GATE_MODELS)/models.done
	$(call scan_trace,$(SCAN_TILE_NETLIST),smx_tile,$(SCAN_TILE_CHAINS),$(SCAN_TILE),--stitch-log $(SCAN_STITCH_LOG))
	$(call scan_files,$(SCAN_TILE_NETLIST),$(SCAN_TILE))
	$(call scan_sim,$(SCAN_TILE)) || { grep -E '^(chain|SCAN|ERROR)' $(SCAN_TILE)/sim.log; tail -5 $(SCAN_TILE)/sim.log; exit 1; }
	grep -E '^(chain|SCAN)' $(SCAN_TILE)/sim.log

# scan-shift-tile-fault gives one flop the scan input of the flop before it,
# so that the chain is one flop short. The trace of that netlist and its
# shift against the intact chain file must both fail.
SCAN_BREAK = 0:100
SCAN_TILE_FAULT = $(CHECKS_BUILD)/scan-tile-fault

scan-shift-tile-fault: $(SCAN_TILE_NETLIST) $(GATE_MODELS)/models.done
	rm -rf $(SCAN_TILE_FAULT) && mkdir -p $(SCAN_TILE_FAULT)
	$(call scan_trace,$(SCAN_TILE_NETLIST),smx_tile,$(SCAN_TILE_CHAINS),$(SCAN_TILE_FAULT),\
	  --break-link $(SCAN_BREAK) --broken-netlist $(SCAN_TILE_FAULT)/smx_tile_broken.v) > $(SCAN_TILE_FAULT)/break.log
	grep '^broken' $(SCAN_TILE_FAULT)/break.log
	! $(call scan_trace,$(SCAN_TILE_FAULT)/smx_tile_broken.v,smx_tile,$(SCAN_TILE_CHAINS),$(SCAN_TILE_FAULT)/trace,) \
	  > $(SCAN_TILE_FAULT)/trace.log
	grep 'on no chain' $(SCAN_TILE_FAULT)/trace.log
	$(call scan_files,$(SCAN_TILE_FAULT)/smx_tile_broken.v,$(SCAN_TILE_FAULT))
	! $(call scan_sim,$(SCAN_TILE_FAULT))
	grep -E '^(chain [0-9]+:|SCAN|ERROR)' $(SCAN_TILE_FAULT)/sim.log
	grep -q 'SCAN FAIL' $(SCAN_TILE_FAULT)/sim.log

# TOP
# Chain 2t + c runs through the top's own clk flops and then chain c of
# tile t; chain 32 holds the pclk flops. The tile's netlist serves every
# instance.
SCAN_TOP = $(CHECKS_BUILD)/scan-top-$(SCAN_STAGE)$(if $(filter leakage,$(SCAN_VARIANT)),-leakage)
SCAN_TOP_NETLIST = $(SCAN_TOP)/palmas_smx.v

$(SCAN_TOP_NETLIST): private THREADS = $(CHECK_THREADS)
$(SCAN_TOP_NETLIST): $(SCAN_TOP_RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(SCAN_TOP)
	$(call pnr_script,flow/smx_tile/write_netlist.tcl,$(SCAN_TOP)/write_netlist.log,\
	  DATABASE=$< NETLIST=$@ REMOVE_PORTS=none)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(GATE_MODELS)/models.done
	$(call scan_trace,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),palmas_smx,$(shell echo $$(( $(SCAN_TOP_CHAINS) * $(SCAN_TILE_CHAINS) + 1 ))),$(SCAN_TOP))
	$(call scan_files,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),$(SCAN_TOP))
	$(call scan_sim,$(SCAN_TOP)) || { grep -E '^(chain|SCAN|ERROR)' $(SCAN_TOP)/sim.log | tail -40; exit 1; }
	grep -E '^SCAN' $(SCAN_TOP)/sim.log

# RESET
# Four-state simulation of the RTL, every register starting unknown. The
# clock gate wrapper instantiates the kit's ICG cell.
RESET_RTL = $(RTL_DIR)/smx_pkg.sv $(sort $(filter-out %/smx_pkg.sv,$(wildcard $(RTL_DIR)/*_pkg.sv))) \
  $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
RESET_CELLS = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# reset_files(rtl files, folder)
reset_files = mkdir -p $(2) && printf '%s\n' $(1) tests/reset/reset_tb.sv "-v $(RESET_CELLS)" > $(2)/files.f
RESET_SIM_OPTIONS ?=
reset_sim = $(call sim_run,$(1)/files.f,reset_tb,$(1)/sim.log,$(RESET_SIM_OPTIONS))

reset-sim:
	$(call reset_files,$(RESET_RTL),$(CHECKS_BUILD)/reset)
	$(call reset_sim,$(CHECKS_BUILD)/reset) || { tail -12 $(CHECKS_BUILD)/reset/sim.log; exit 1; }
	grep -E '^(RESET|[0-9]+ clk)' $(CHECKS_BUILD)/reset/sim.log

# reset-sim-fault runs a copy of one RTL file with one reset line deleted,
# a counter of the core whose value reaches a register read.
RESET_FAULT_FILE = smx_status_sync.sv
RESET_FAULT_LINE = pass_count_low *<= .0;
RESET_FAULT = $(CHECKS_BUILD)/reset-fault

reset-sim-fault:
	rm -rf $(RESET_FAULT) && mkdir -p $(RESET_FAULT)/rtl
	sed '/$(RESET_FAULT_LINE)/d' $(RTL_DIR)/$(RESET_FAULT_FILE) > $(RESET_FAULT)/rtl/$(RESET_FAULT_FILE)
	test "$$(diff $(RTL_DIR)/$(RESET_FAULT_FILE) $(RESET_FAULT)/rtl/$(RESET_FAULT_FILE) | grep -c '^<')" = 1
	$(call reset_files,$(patsubst $(RTL_DIR)/$(RESET_FAULT_FILE),$(RESET_FAULT)/rtl/$(RESET_FAULT_FILE),$(RESET_RTL)),$(RESET_FAULT))
	! $(call reset_sim,$(RESET_FAULT))
	grep -E 'unknown|RESET|[0-9]+ clk' $(RESET_FAULT)/sim.log
	grep -q 'RESET FAIL' $(RESET_FAULT)/sim.log

# CROSSINGS UNDER RESETS
# Short resets of one domain swept across the configuration and status
# transfers at several clock ratios. The faults clear the status handshake
# with the core reset again, and lower the latency bounds below what the
# run measures.
crossing-sim:
	tools/crossing_sim.sh $(CHECKS_BUILD)/crossing

crossing-sim-fault:
	tools/crossing_sim.sh --fault $(CHECKS_BUILD)/crossing-fault
	tools/crossing_sim.sh --bound-fault $(CHECKS_BUILD)/crossing-bound-fault
