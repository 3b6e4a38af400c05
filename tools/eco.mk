# ECO
# Sizing of an ECO's new cells before routing, and its timing repair on the routed database
ECO_SIZING_SCRIPT := tools/eco_sizing.tcl
ECO_REPAIR_SCRIPT := tools/eco_repair.tcl

# The stock flow's stages in another build folder: $(1) stages, $(2) log, $(3) folder
define eco_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(3)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_TOOL) DONT_USE_CELLS="$(DONT_USE)" $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# Two forms of one unit, each synthesized alone, proved equal from two reset cycles with the
# registers free. $(1) folder, $(2) unit, $(3) reference form, $(4) revision form
define eco_form_check
	mkdir -p $(1)/in
	for form in reference revision; do \
	  source=$(3); [ $$form = revision ] && source=$(4); \
	  $(SYNTH_TOOL) --top $(2) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --threads $(THREADS) \
	    $(foreach cell,$(DONT_USE),--dont-use '$(cell)') --same-polarity -o $(1)/in/$$form.v $$source > $(1)/$$form.log 2>&1 \
	    || { tail -20 $(1)/$$form.log; exit 1; }; \
	done
	cd $(1) && $(EQUIV_TOOL) in/reference.v in/revision.v --top $(2) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --mode reset --reset rst=1 --reset-cycles 2 --clock clk --threads $(THREADS) --wall 1800 \
	  --report report.json --log equiv.log > equiv.out 2>&1; status=$$?; tail -6 equiv.out; exit $$status
endef

# PROOF OF A PATCH
# A netlist of a layout proved against the revision's synthesized netlist register by register,
# with the scan enable held low and the scan outputs left out of both, in $(1) (a real folder,
# since the prover refuses links); it lists the endpoints that differ in $(1)/wrong.txt.
# $(1) folder, $(2) database, $(3) revision netlist
define eco_prove
	rm -rf $(1)/in $(1)/report.json $(1)/wrong.txt
	mkdir -p $(1)/in
	python3 flow/netlist_drop_port.py --port scan_out $(3) > $(1)/in/golden.v
	ODB=$(2) NETLIST=$(1)/in/candidate.v $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/write_netlist.tcl \
	  > $(1)/write_netlist.log 2>&1 || { tail -20 $(1)/write_netlist.log; exit 1; }
	printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/candidate.v']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "registers: paired" \
	  "clock: ['clk_core', 'clk_reg']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "search: points" \
	  "report_json: report.json" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" > $(1)/job.yaml
	cd $(1) && { $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; echo $$? > status; }
	tail -2 $(1)/equiv.log
	python3 tools/eco_points.py --report $(1)/report.json --status $$(cat $(1)/status) --out $(1)/wrong.txt
endef

# PROVED CONES
# The cones are chosen, patched into a scratch copy of the start and proved against the revision's
# netlist; the endpoints that the proof finds wrong take the revision's whole cone in the next
# round, until a round proves every register. $(1) arguments of the cone script without --whole and
# --patch, $(2) the patch file, $(3) folder of the rounds (a real one)
ECO_PROOF_ROUNDS := 4

define eco_cones_proved
	rm -rf $(3) && mkdir -p $(3) && : > $(3)/whole.txt
	for round in $$(seq 1 $(ECO_PROOF_ROUNDS)); do \
	  python3 flow/eco_cones.py $(1) --whole $(3)/whole.txt --patch $(2).try > $(3)/cones_$$round.log 2>&1 \
	    || { tail -20 $(3)/cones_$$round.log; exit 1; }; \
	  grep "^eco_cones:" $(3)/cones_$$round.log; \
	  ODB=$(ECO_START_ODB) PATCH=$(2).try PREFIX=$(ECO_PREFIX) CHAINS_IN=$(ECO_START_CHAINS) CHAINS_OUT=$(3)/chains.txt \
	    TOUCHED=$(3)/touched.txt START_CELLS=$(3)/start_cells.txt ODB_OUT=$(3)/patched.odb \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) flow/eco_patch.tcl > $(3)/patch_$$round.log 2>&1 \
	    || { tail -20 $(3)/patch_$$round.log; exit 1; }; \
	  $(MAKE) --no-print-directory eco-prove REV=$(REV) ECO_PROVE_DIR=$(3)/round_$$round ECO_PROVE_ODB=$(3)/patched.odb || exit 1; \
	  wrong=$$(wc -l < $(3)/round_$$round/wrong.txt); \
	  if [ $$wrong -eq 0 ]; then mv $(2).try $(2); rm -f $(3)/patched.odb; echo "eco proof: round $$round proved every register"; exit 0; fi; \
	  echo "eco proof: round $$round left $$wrong endpoints wrong; they take their whole cone"; \
	  cat $(3)/round_$$round/wrong.txt >> $(3)/whole.txt; \
	done; \
	echo "eco proof: endpoints still wrong after $(ECO_PROOF_ROUNDS) rounds"; exit 1
endef
