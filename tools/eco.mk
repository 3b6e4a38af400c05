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
