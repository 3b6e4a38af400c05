# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
THREADS := 8
SIM_THREADS := 4

# SYNTHESIS
# $(1) output folder, $(2) sources, $(3) constraints, $(4) top module if not the design's
define synthesize
	SYNTH_TOP=$(or $(4),$(TOP)) SYNTH_OUT=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(1)/synth.log || true
endef

# LAYOUT
# The stock flow's stages run on the layout tool; one call runs the stages named in $(1), with
# their output in $(2).
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_TOOL) DONT_USE_CELLS="$(DONT_USE)" $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# $(1) script, with the layout tool's stdout in $(2)
define layout_script
	$(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# EQUIVALENCE
# The prover refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. $(1) folder, $(2) sources, $(3) netlist, $(4) stages.
define prove_equal
	rm -rf $(1)/in $(1)/job.yaml $(1)/report.json
	mkdir -p $(1)/in
	cp $(3) $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_reg']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: report.json" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 2400" > $(1)/job.yaml
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef

# SIMULATION
# $(1) testbench top, $(2) sources, $(3) plusargs, $(4) log. The simulator runs in four states
# and exits 1 on an error of the testbench.
define simulate
	$(SIM_TOOL) sim --top $(1) --seed 1 --threads $(SIM_THREADS) $(2) $(3) > $(4) 2>&1; status=$$?; cat $(4); exit $$status
endef

# $(1) testbench top, $(2) sources, $(3) log. A netlist runs on the kit's cell models with their
# specify blocks off, and files without a time unit (the netlist, the SRAM models) get 1 ns.
define simulate_netlist
	$(SIM_TOOL) sim --top $(1) --seed 1 --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps $(2) > $(3) 2>&1; status=$$?; cat $(3); exit $$status
endef
