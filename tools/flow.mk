# TOOLS AND THREADS
SYNTH_EXE = gatesyn
PNR_EXE = /usr/local/bin/laypnr
EQUIV_EXE = eqcheck
SIGNOFF_EXE = signoff
THREADS = 4
BACKEND_THREADS = 8

# GRADE
# The 1250 grade's builds set these (Makefile, GRADE_1250): the RTL define
# that selects its pipeline and the threshold voltages that its layout may
# use. Synthesis maps to LVT and RVT in both grades.
SYNTH_DEFINES ?=
LAYOUT_VTS ?= LVT RVT

# LIBRARIES AT THE SLOW CORNER
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY = $(foreach vt,LVT RVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The equivalence checks read every flavour that the layout may use.
LAYOUT_LIBERTY = $(foreach vt,$(LAYOUT_VTS),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Flops without a scan twin (DFFHQx4, falling edge, asynchronous set or
# reset), latches and every clock gate but the one that synthesis infers
# are barred, as are the platform's small cells.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*
FLOP_DONT_USE = SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
CLOCK_GATE = ICGx1_ASAP7_75t_R
CLOCK_GATE_DONT_USE = ICGx1_ASAP7_75t_L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# SYNTHESIS
# The low-power build's tile gives a workload dump and a weight of power
# (flow/grade_power.mk); the grades leave these empty.
SYNTH_ACTIVITY ?=
SYNTH_ACTIVITY_SCOPE ?= smx_tile_tb/dut
SYNTH_POWER_ARGS ?=
SYNTH_GATE_ARGS ?=
# synth_run(rtl files, sdc, output folder)
synth_run = env SYNTH_TOP=smx_tile SYNTH_ACTIVITY="$(SYNTH_ACTIVITY)" SYNTH_ACTIVITY_SCOPE="$(SYNTH_ACTIVITY_SCOPE)" \
  SYNTH_POWER_ARGS="$(SYNTH_POWER_ARGS)" SYNTH_GATE_ARGS="$(SYNTH_GATE_ARGS)" SYNTH_RTL="$(1)" SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_SDC="$(2)" SYNTH_OUT="$(3)" \
  SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
  SYNTH_DONT_USE="$(PLATFORM_DONT_USE) $(FLOP_DONT_USE) $(CLOCK_GATE_DONT_USE)" \
  $(SYNTH_EXE) tools/synth.tcl > $(3)/synth.log 2>&1

# STOCK FLOW
# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# Its stages run one at a time, also under a parallel make.
flow_run = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD)/flow \
  TILE_BUILD=$(TILE_BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) LAYOUT_VTS="$(LAYOUT_VTS)" \
  DONT_USE_CELLS="$(PLATFORM_DONT_USE) $(FLOP_DONT_USE) $(CLOCK_GATE_DONT_USE)" $(1)

# GLOBAL ROUTE OVERFLOW
# The router goes on past overflow and leaves it to detailed routing; its
# final congestion table and any edges still over capacity are shown.
# grt_overflow(log)
grt_overflow = grep -A12 'Final congestion report' $(1) | grep -E '^(Layer|Total)'; \
  grep -E 'GRT-9014' $(1) | tail -1 || true

# PLACE AND ROUTE SCRIPTS
# pnr_script(script, log, environment)
pnr_script = env $(3) $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
# equiv_ref(rtl files, reference, extra options)
equiv_ref = $(SYNTH_EXE) ref --top smx_tile $(foreach lib,$(LAYOUT_LIBERTY),--lib $(lib)) $(foreach define,$(SYNTH_DEFINES),-D $(define)) \
  -o $(2) --findings $(2).findings $(3) $(1)
# equiv_job(job file, netlist, hints folder, extra lines)
equiv_job = { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(notdir $(2))', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'smx_tile'"; \
  echo "verilog_design2_top: 'smx_tile'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LAYOUT_LIBERTY),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "hints: ['in/$(notdir $(3))']"; \
  echo "clock_gates: as_enables"; \
  echo "budget_wall_s: 3600"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
  $(4) \
  } > $(1)
equiv_run = cd $(1) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }; } && grep Verdict run.log
# A scan-stitched netlist is compared with shift off and without its scan outputs.
EQUIV_WITHOUT_SCAN_OUTPUTS = --remove-port scan_out
EQUIV_SHIFT_OFF = echo "constants: {scan_en: 0}";

# SIGN-OFF
signoff_early = $(SIGNOFF_EXE) run $(1) --early $(2) --out $(3)

comma = ,
space = $(empty) $(empty)
