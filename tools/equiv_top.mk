# TOOLS
EQUIV_EXE ?= eqcheck

.PHONY: equiv-top equiv-top-fault

# EQUIVALENCE
# The synthesized top against its RTL. Each tile is a cell of its slow view
# in both, so it is a box compared at its pins, and synthesis's hints let
# its clock gates stand for the enables of the RTL. The checker refuses
# paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
TOP_EQUIV = $(TOP_BUILD)/equiv

# top_equiv_inputs(folder): the tile's view that synthesis read
# (TOP_SYNTH_TILE_VIEWS), the hints and the reference
top_equiv_inputs = rm -rf $(1) && mkdir -p $(1)/in && \
  cp $(TOP_SYNTH_TILE_VIEWS)/smx_tile_ss.lib $(1)/in/smx_tile_ss.lib && \
  cp -r $(dir $(TOP_NETLIST))hints $(1)/in/hints && \
  cd $(1) && $(SYNTH_EXE) ref --top palmas_smx $(foreach lib,$(TOP_LIBS_SS) in/smx_tile_ss.lib,--lib $(lib)) \
    $(foreach define,$(SYNTH_DEFINES),-D $(define)) -o in/ref.v --findings in/ref.v.findings $(TOP_RTL) > ref.log 2>&1 || { tail -5 ref.log; exit 1; }

# The RTL reads past the end of the probability FIFO's six entries, which
# gives x (SV-276), and leaves x where a case statement matches no item.
# Under golden_x: free the netlist had to match every value of those x,
# and a trial ended with exit 2 on the FIFO's output register, so they are
# taken as don't-care.
# top_equiv_job(folder)
top_equiv_job = { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/palmas_smx.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'palmas_smx'"; \
  echo "verilog_design2_top: 'palmas_smx'"; \
  echo "liberty_files: [$(foreach lib,$(TOP_LIBS_SS),'$(lib)',) 'in/smx_tile_ss.lib']"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'pclk']"; \
  echo "control_rule: off"; \
  echo "hints: ['in/hints']"; \
  echo "clock_gates: as_enables"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
  } > $(1)/job.yaml

top_equiv_run = $(EQUIV_EXE) --config job.yaml > run.log 2>&1

equiv-top: $(TOP_NETLIST)
	$(call top_equiv_inputs,$$(realpath -m $(TOP_EQUIV)/synth))
	cp $(TOP_NETLIST) $(TOP_EQUIV)/synth/in/palmas_smx.v
	$(call top_equiv_job,$(TOP_EQUIV)/synth)
	cd $$(realpath $(TOP_EQUIV)/synth) && { $(top_equiv_run) || { tail -5 run.log; exit 1; }; }
	grep Verdict $(TOP_EQUIV)/synth/run.log

# The fault ties the enable of the netlist's first clock gate high, so its
# registers load on every clock. It must end as not equivalent (exit 1).
equiv-top-fault: $(TOP_NETLIST)
	$(call top_equiv_inputs,$$(realpath -m $(TOP_EQUIV)/fault))
	sed "0,/\.ENA(/s/\.ENA([^)]*)/.ENA(1'b1)/" $(TOP_NETLIST) > $(TOP_EQUIV)/fault/in/palmas_smx.v
	test "$$(diff $(TOP_NETLIST) $(TOP_EQUIV)/fault/in/palmas_smx.v | grep -c '^>')" = 1
	$(call top_equiv_job,$(TOP_EQUIV)/fault)
	cd $$(realpath $(TOP_EQUIV)/fault) && { $(top_equiv_run); test $$? = 1 || { tail -5 run.log; exit 1; }; }
	grep Verdict $(TOP_EQUIV)/fault/run.log
