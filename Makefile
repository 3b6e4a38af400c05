TOP := sorapiss_ilf
BUILD := build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RESULTS := $(BUILD)/results/asap7/$(TOP)/base
REPORTS := $(BUILD)/reports

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# LIBRARIES
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,RVT LVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SLOW_LIBS := $(SYNTH_LIBS) $(subst _RVT_,_SLVT_,$(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_220123.lib,$(SYNTH_LIBS)))
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
comma := ,
space := $(empty) $(empty)

# The platform's bars, plus DFFHQx4, which has no scan twin, negative-edge flops and latches.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

include tools/flow.mk
include tools/eco.mk

.PHONY: all lint rtl synth floorplan place cts grt route clock-pin-slew gds signoff picture bumps triage check-floorplan check-grid check-cells equiv scan-sim xcheck idle-power model test white-box eco-sources eco-bench eco-white-box eco-gate-probe eco-power eco-test clean FORCE
all: place

# A stage's inputs file is rewritten only when the content of its inputs changes, so stages
# are redone by content and not by date.
define inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# RTL
# The kit's flop and clock gate models and the SRAM models of the testbench stand in for the cells.
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

rtl lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(TOP) $(RTL_FILES) $(CELL_MODELS)

# LAYOUT SOURCES
# The base layout is built from the RTL as it stood at its netlist freeze (commit abb7bc0). The
# mends of rtl/ since then are the patch eco/rev0/rtl.patch, which the flow takes out again from a
# copy of rtl/ before synthesis.
FROZEN := $(BUILD)/frozen
FROZEN_PATCH := eco/rev0/rtl.patch
FLOW_RTL_FILES := $(addprefix $(FROZEN)/,$(RTL_FILES))

$(FROZEN)/inputs: FORCE
	$(call inputs,$(RTL_FILES) $(FROZEN_PATCH),)

$(FROZEN)/sources: $(FROZEN)/inputs
	rm -rf $(FROZEN)/rtl
	cp -r rtl $(FROZEN)/rtl
	patch -s -R -p1 -d $(FROZEN) < $(FROZEN_PATCH)
	touch $@

# SYNTHESIS
$(BUILD)/synth/inputs: $(FROZEN)/sources FORCE
	$(call inputs,$(FLOW_RTL_FILES) flow/sdc/func.sdc tools/synth.tcl tools/flow.mk,$(TOP) $(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs
	$(call synthesize,$(BUILD)/synth,$(FLOW_RTL_FILES),flow/sdc/func.sdc)

synth: $(BUILD)/synth/synth.v

# FLOORPLAN
$(BUILD)/plan/inputs: $(BUILD)/synth/synth.v FORCE
	$(call inputs,$(BUILD)/synth/synth.v flow/floorplan.py,$(SYNTH_LIBS) $(MACRO_LIBS) $(MACRO_LEFS))

$(BUILD)/plan/plan.tcl: $(BUILD)/plan/inputs
	python3 flow/floorplan.py --netlist $(BUILD)/synth/synth.v --out $(BUILD)/plan \
	  $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef))

$(BUILD)/floorplan.inputs: $(BUILD)/plan/plan.tcl FORCE
	$(call inputs,$(BUILD)/synth/synth.v $(BUILD)/plan/plan.tcl flow/config.mk flow/sdc/func.sdc \
	  flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/keep_registers.tcl tools/flow.mk,$(DONT_USE))

$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	mkdir -p $(RESULTS) $(BUILD)/def
	cp $(BUILD)/synth/synth.v $(RESULTS)/1_2_yosys.v
	cp flow/sdc/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(call layout,do-1_synth do-floorplan,$(BUILD)/floorplan.log)
	ODB=$(RESULTS)/2_floorplan.odb DEF=$(BUILD)/def/2_floorplan.def \
	  $(call layout_script,flow/write_def.tcl,$(BUILD)/def/2_floorplan.log)

floorplan: $(RESULTS)/2_floorplan.odb

# The sign-off's supply sources follow the outline; refresh the committed copy when the outline moves.
bumps: $(BUILD)/plan/plan.tcl
	cp $(BUILD)/plan/bumps.toml signoff/$(TOP).bumps.toml

# PLACEMENT
$(BUILD)/place.inputs: $(RESULTS)/2_floorplan.odb FORCE
	$(call inputs,$(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/eco_room.tcl flow/port_regions.tcl flow/first_placement.tcl \
	  flow/global_placement_done.tcl flow/placement_repair.tcl flow/place_report.tcl tools/flow.mk,)

$(RESULTS)/3_place.odb: $(BUILD)/place.inputs
	mkdir -p $(REPORTS)
	$(call layout,do-place,$(BUILD)/place.log)
	ODB=$(RESULTS)/3_place.odb SDC=$(RESULTS)/3_place.sdc DEF=$(BUILD)/def/3_place.def LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  $(call layout_script,flow/place_report.tcl,$(REPORTS)/place.rpt)
	grep "^place:" $(REPORTS)/place.rpt

place: $(RESULTS)/3_place.odb

# Failing setup endpoints of the placement, grouped by start and end register.
triage: $(RESULTS)/3_place.odb
	ODB=$(RESULTS)/3_place.odb SDC=$(RESULTS)/3_place.sdc LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  $(call layout_script,flow/timing_paths.tcl,$(REPORTS)/place_paths.rpt)
	python3 flow/timing_triage.py $(REPORTS)/place_paths.rpt

check-floorplan: $(RESULTS)/3_place.odb
	python3 flow/check_floorplan.py --def $(BUILD)/def/3_place.def --plan $(BUILD)/plan/plan.json \
	  --config flow/config.mk --chains $(BUILD)/reports/asap7/$(TOP)/base/scan_chains.txt \
	  --sizes $(subst $(space),$(comma),$(CELL_LEFS) $(MACRO_LEFS)) \
	  --bumps signoff/$(TOP).bumps.toml --planned-bumps $(BUILD)/plan/bumps.toml \
	  --eco-room $(BUILD)/reports/asap7/$(TOP)/base/eco_room.txt

check-grid: $(RESULTS)/3_place.odb
	ODB=$(RESULTS)/3_place.odb $(call layout_script,flow/check_grid.tcl,$(REPORTS)/grid.rpt)
	tail -1 $(REPORTS)/grid.rpt

# At most a quarter of the standard cells may be SLVT. Taps, fillers and decaps are left out.
CELLS_DEF ?= $(BUILD)/def/3_place.def
SLVT_MAX ?= 25

check-cells: $(RESULTS)/3_place.odb
	python3 flow/check_cells.py --def $(CELLS_DEF) --max $(SLVT_MAX)

# CLOCK TREE AND ROUTING
# Each stage is timed at both corners from its own database; $(1) stage, $(2) database, $(3) constraints.
LAYOUT_REPORTS := $(BUILD)/reports/asap7/$(TOP)/base

define stage_report
	STAGE=$(1) ODB=$(RESULTS)/$(2).odb SDC=$(or $(4),$(RESULTS)/$(3).sdc) DEF=$(BUILD)/def/$(2).def GUIDES=$(RESULTS)/route.guide \
	  SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(call layout_script,flow/stage_report.tcl,$(REPORTS)/$(1).rpt)
	grep "^$(1):\|^clock:\|^scan_en:" $(REPORTS)/$(1).rpt
endef

$(BUILD)/cts.inputs: $(RESULTS)/3_place.odb FORCE
	$(call inputs,$(RESULTS)/3_place.odb flow/config.mk flow/clock_tree_setup.tcl flow/clock_tree_done.tcl \
	  flow/sdc/func.sdc flow/clock_taps.tcl tools/flow.mk,)

$(RESULTS)/4_cts.odb: $(BUILD)/cts.inputs
	$(call layout,do-cts,$(BUILD)/cts.log)
	$(call stage_report,cts,4_cts,4_cts)

cts: $(RESULTS)/4_cts.odb

# The router leaves overflow in its database, so its log and last congestion report are read, and
# detailed routing starts only from a global route whose overflow is within the floor that
# flow/stage_floors.txt keeps. Reports of an earlier run are removed first, since the last reroute
# writes one only where overflow is left.
check_overflow = python3 flow/check_route.py --grt-log $(BUILD)/grt.log --floors flow/stage_floors.txt

$(BUILD)/grt.inputs: $(RESULTS)/4_cts.odb FORCE
	$(call inputs,$(RESULTS)/4_cts.odb flow/config.mk flow/global_route_setup.tcl tools/global_route_hook.tcl tools/flow.mk,)

$(RESULTS)/5_1_grt.odb: $(BUILD)/grt.inputs
	rm -f $(LAYOUT_REPORTS)/congestion*.rpt
	$(call layout,do-5_1_grt,$(BUILD)/grt.log)
	$(call stage_report,grt,5_1_grt,5_1_grt)
	$(check_overflow) || true

grt: $(RESULTS)/5_1_grt.odb

$(BUILD)/route.inputs: $(RESULTS)/5_1_grt.odb FORCE
	$(call inputs,$(RESULTS)/5_1_grt.odb tools/route_repair.tcl flow/clock_pin_repair.tcl flow/hold_eco.tcl tools/eco_repair.tcl flow/stage_report.tcl flow/clock_pin_slew.tcl flow/sdc/func.sdc,)

$(RESULTS)/5_route.odb: $(BUILD)/route.inputs
	@$(check_overflow) || { echo "global route overflow over its floor, detailed routing not started"; exit 1; }
	$(call layout,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(BUILD)/route.log)
	ODB=$(RESULTS)/5_route.odb ODB_OUT=$(RESULTS)/5_route_clock.odb SDC=flow/sdc/func.sdc DRC_REPORT=$(LAYOUT_REPORTS)/5_route_drc.rpt \
	  TYPICAL_LIBS="$(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)" \
	  $(call layout_script,flow/clock_pin_repair.tcl,$(BUILD)/clock_pin_repair.log)
	grep "FLW-099[01]" $(BUILD)/clock_pin_repair.log
	mv $(RESULTS)/5_route_clock.odb $(RESULTS)/5_route.odb
	ODB=$(RESULTS)/5_route.odb ODB_OUT=$(RESULTS)/5_route_hold.odb SDC=flow/sdc/func.sdc DRC_REPORT=$(LAYOUT_REPORTS)/5_route_drc.rpt \
	  SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(call layout_script,flow/hold_eco.tcl,$(BUILD)/hold_eco.log)
	grep "FLW-0981\|FLW-0982" $(BUILD)/hold_eco.log
	mv $(RESULTS)/5_route_hold.odb $(RESULTS)/5_route.odb
	ODB=$(RESULTS)/5_route.odb ODB_OUT=$(RESULTS)/5_route_repair.odb SDC=flow/sdc/func.sdc DRC_REPORT=$(LAYOUT_REPORTS)/5_route_drc.rpt \
	  SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(call layout_script,$(ECO_REPAIR_SCRIPT),$(BUILD)/route_repair.log)
	mv $(RESULTS)/5_route_repair.odb $(RESULTS)/5_route.odb
	$(call stage_report,route,5_route,5_route,flow/sdc/func.sdc)
	@echo "route: `grep -c 'violation type' $(LAYOUT_REPORTS)/5_route_drc.rpt 2>/dev/null || echo 0` router violations"
	@grep -q "^scan_en: 0 SE pins" $(REPORTS)/route.rpt || { echo "scan enable pins over the slew limit"; exit 1; }
	ODB=$(RESULTS)/5_route.odb SDC=flow/sdc/func.sdc TYPICAL_LIBS="$(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)" \
	  $(call layout_script,flow/clock_pin_slew.tcl,$(REPORTS)/route_clock_pin_slew.rpt)
	grep "^clock_pin_slew:" $(REPORTS)/route_clock_pin_slew.rpt | tail -4
	@grep -q "^clock_pin_slew: .* 0 over" $(REPORTS)/route_clock_pin_slew.rpt || { echo "clock pins over the slew limit"; exit 1; }

route: $(RESULTS)/5_route.odb

# Clock-pin slew at the typical corner of a routed database (the route stage runs it too).
SLEW_ODB ?= $(RESULTS)/5_route.odb
SLEW_REPORT ?= $(REPORTS)/route_clock_pin_slew.rpt
clock-pin-slew:
	ODB=$(SLEW_ODB) SDC=flow/sdc/func.sdc TYPICAL_LIBS="$(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)" \
	  $(call layout_script,flow/clock_pin_slew.tcl,$(SLEW_REPORT))
	grep "^clock_pin_slew:\|^clock_gate_slew:" $(SLEW_REPORT)
	@grep -q "^clock_pin_slew: .* 0 over" $(SLEW_REPORT) || { echo "clock pins over the slew limit"; exit 1; }

# The platform has no metal fill rules, so the final database is the routed one with filler cells.
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(call layout,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc,$(BUILD)/fill.log)
	ODB=$(RESULTS)/6_1_fill.odb DEF=$(RESULTS)/6_final.def $(call layout_script,flow/write_def.tcl,$(BUILD)/def/6_final.log)
	cp $(RESULTS)/6_final.def $(BUILD)/def/6_final.def
	$(call layout,do-gds,$(BUILD)/gds.log)

gds: $(RESULTS)/6_final.gds

# The committed picture is that of the base's routed layout with its ECO, scaled down.
PICTURE_DEF := build/eco/rev0/flow/def/6_final.def

picture: flow/picture.tcl
	test -s $(PICTURE_DEF) || { echo "picture: $(PICTURE_DEF) is missing (make eco REV=0)"; exit 1; }
	mkdir -p build/picture
	DEF=$(PICTURE_DEF) PNG=build/picture/6_final.png \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > build/picture/picture.log 2>&1
	convert build/picture/6_final.png -resize 1200x -colors 16 runs/route.png

# EQUIVALENCE
# A netlist of the flow (EQUIV_STAGE, placement by default) against the RTL that the flow synthesized,
# with the scan enable held low.
EQUIV_DIR = $(realpath build)/flow/equiv

EQUIV_STAGE ?= 3_place

equiv: $(RESULTS)/$(EQUIV_STAGE).odb
	mkdir -p $(EQUIV_DIR)
	ODB=$(RESULTS)/$(EQUIV_STAGE).odb NETLIST=$(EQUIV_DIR)/$(EQUIV_STAGE).v \
	  $(call layout_script,flow/write_netlist.tcl,$(EQUIV_DIR)/write_netlist.log)
	$(call prove_equal,$(EQUIV_DIR),$(abspath $(FLOW_RTL_FILES)),$(EQUIV_DIR)/$(EQUIV_STAGE).v,$(BUILD)/synth/stages)

# SCAN SHIFT
# Every chain of a netlist of the flow (SCAN_STAGE, placement by default) is traced against the
# stitching's listing, and a pattern is then shifted through all chains at once in the simulator.
SCAN_DIR = $(BUILD)/scan
SCAN_STAGE ?= 3_place
KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
              $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

scan-sim: $(RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(SCAN_DIR)
	SCAN_PORTS=keep ODB=$(RESULTS)/$(SCAN_STAGE).odb NETLIST=$(SCAN_DIR)/$(SCAN_STAGE).v \
	  $(call layout_script,flow/write_netlist.tcl,$(SCAN_DIR)/write_netlist.log)
	python3 flow/scan_shift.py --netlist $(SCAN_DIR)/$(SCAN_STAGE).v --top $(TOP) --chains $(LAYOUT_REPORTS)/scan_chains.txt \
	  --models $(KIT_MODELS) $(SRAM_MODELS) --vt-models $(SCAN_DIR)/vt_models.v --testbench $(SCAN_DIR)/scan_shift_tb.sv
	$(call simulate_netlist,scan_shift_tb,$(KIT_MODELS) $(SCAN_DIR)/vt_models.v $(SRAM_MODELS) \
	  $(SCAN_DIR)/$(SCAN_STAGE).v $(SCAN_DIR)/scan_shift_tb.sv,$(SCAN_DIR)/scan_shift.log)

# PICTURES
$(REPORTS)/%.png: $(BUILD)/def/%.def flow/picture.tcl
	DEF=$< PNG=$@ LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $@.log 2>&1

# SIMULATION
# No control output may be unknown once the resets have been held for their minimum lengths.
# XCHECK_ARGS takes plusargs of the testbench, for example +skip_reset=fabric, which must fail.
XCHECK_ARGS ?=

xcheck:
	mkdir -p $(BUILD)/xcheck
	$(call simulate,xcheck_tb,$(CELL_MODELS) $(RTL_FILES) tb/xcheck_tb.sv,$(XCHECK_ARGS),$(BUILD)/xcheck/xcheck.log)

# POWER
# Standard-cell power in an idle gap of the workload run must stay within 15% of that in a busy
# stretch, macros left out of both. The bench dumps one window a run, and the activity of its
# registers, clock gates and macro outputs is put on the netlist of POWER_STAGE at the typical
# corner. The idle window starts 50 cycles into a gap of 400, so IDLE_CYCLES must stay below 350.
# The figure is taken on the routed database; CI takes it on the clock tree, before routing.
POWER_DIR ?= $(BUILD)/power
POWER_STAGE ?= 5_route
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
IDLE_POWER_MAX ?= 0.15
IDLE_CYCLES ?= 300
BURST_CYCLES ?= 1000
CORE_PERIOD_NS := 0.7407

$(POWER_DIR)/obj/bench: $(CELL_MODELS) $(RTL_FILES) tb/ilf_link_bfm.sv tb/ilf_axi_bfm.sv tb/sorapiss_ilf_tb.sv
	mkdir -p $(POWER_DIR)
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DPOWER_WINDOW --top-module sorapiss_ilf_tb -j $(SIM_THREADS) -CFLAGS -O1 \
	  --Mdir $(POWER_DIR)/obj -o bench $^ > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }

# $(1) window, $(2) its length in clk_core cycles
define window_power
	$(POWER_DIR)/obj/bench +test=workload +power_window=$(1) +power_cycles=$(2) +power_vcd=$(POWER_DIR)/$(1).vcd \
	  > $(POWER_DIR)/$(1).log 2>&1 || { tail -20 $(POWER_DIR)/$(1).log; exit 1; }
	grep "^POWER window" $(POWER_DIR)/$(1).log
	python3 flow/vcd_activity.py --vcd $(POWER_DIR)/$(1).vcd --scope sorapiss_ilf_tb.dut --cycles $(2) \
	  --period-ns $(CORE_PERIOD_NS) --out $(POWER_DIR)/$(1).activity
	WINDOW=$(1) ACTIVITY=$(POWER_DIR)/$(1).activity ODB=$(RESULTS)/$(POWER_STAGE).odb SDC=flow/sdc/func.sdc \
	  LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" $(call layout_script,flow/window_power.tcl,$(POWER_DIR)/$(1).rpt)
	grep "^window_power:" $(POWER_DIR)/$(1).rpt
endef

idle-power: $(POWER_DIR)/obj/bench $(RESULTS)/$(POWER_STAGE).odb
	rm -f $(POWER_DIR)/idle.rpt $(POWER_DIR)/burst.rpt
	$(call window_power,idle,$(IDLE_CYCLES))
	$(call window_power,burst,$(BURST_CYCLES))
	python3 flow/check_idle_power.py --idle $(POWER_DIR)/idle.rpt --burst $(POWER_DIR)/burst.rpt --max $(IDLE_POWER_MAX)

# WHITE-BOX CHECKS
# Checks inside the lanes and the classifier columns, bound into the design, for behaviour that no
# port shows (doc/verification.rst). The sign-off bench may not reach inside the design, so these
# run in a build of their own over the same twelve runs. A revision's testbench folder and design
# description go in WHITE_BOX_TB and WHITE_BOX_RUNS.
WHITE_BOX_DIR ?= $(BUILD)/white_box
WHITE_BOX_TB ?= tb
WHITE_BOX_RUNS ?= design.json

$(WHITE_BOX_DIR)/obj/bench: $(CELL_MODELS) $(RTL_FILES) $(addprefix $(WHITE_BOX_TB)/,ilf_link_bfm.sv ilf_axi_bfm.sv sorapiss_ilf_tb.sv ilf_white_box.sv)
	mkdir -p $(WHITE_BOX_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module sorapiss_ilf_tb -j $(SIM_THREADS) -CFLAGS -O1 \
	  --Mdir $(WHITE_BOX_DIR)/obj -o bench $^ > $(WHITE_BOX_DIR)/build.log 2>&1 || { tail -20 $(WHITE_BOX_DIR)/build.log; exit 1; }

white-box: $(WHITE_BOX_DIR)/obj/bench
	rm -f $(WHITE_BOX_DIR)/run_*.log
	python3 -c "import json; print('\\n'.join(json.load(open('$(WHITE_BOX_RUNS)'))['bench']['plusargs']))" | \
	  awk '{print NR " " $$0}' | xargs -P 2 -L 1 sh -c 'n=$$0; $(WHITE_BOX_DIR)/obj/bench "$$@" > $(WHITE_BOX_DIR)/run_$$n.log 2>&1; true'
	status=0; \
	for log in $(WHITE_BOX_DIR)/run_*.log; do \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "Fatal\|Error" $$log; then echo "white-box: pass $$log"; \
	  else echo "white-box: FAIL $$log"; grep -m 3 "Fatal\|Error" $$log; status=1; fi; \
	done; \
	grep -q "flush held by the row sum stage alone" $(WHITE_BOX_DIR)/run_*.log || \
	  { echo "white-box: note: no run reaches a flush held by the row sum stage alone, so the flush check is not exercised"; status=1; }; \
	test $$(ls $(WHITE_BOX_DIR)/run_*.log | wc -l) -eq $$(python3 -c "import json; print(len(json.load(open('$(WHITE_BOX_RUNS)'))['bench']['plusargs']))") || status=1; \
	exit $$status

# MODEL AND TESTS
model:
	bash model/murphi/run.sh

# pytest exits 5 when it finds no test, which is not a failure here.
test:
	python3 -m pytest -q tests model || [ $$? -eq 5 ]
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_test
	$(MAKE) --no-print-directory white-box

# ECO REVISIONS
# Revision N is the base sources with the patches of eco/rev1 to eco/revN applied in turn, in
# build/eco/revN. Its bench runs from its own sign-off configuration. Revision 0 is the base sources
# alone, whose ECO brings the mends of rtl/ onto the flow's routed layout.
REV ?= 1
ECO_DIR := build/eco/rev$(REV)

eco-sources:
	rm -rf $(addprefix $(ECO_DIR)/,rtl tb model tests)
	mkdir -p $(ECO_DIR)
	cp -r rtl tb model tests $(ECO_DIR)
	for rev in $$(seq 1 $(REV)); do \
	  for patch in eco/rev$$rev/*.patch; do patch -s --no-backup-if-mismatch -p1 -d $(ECO_DIR) < $$patch || exit 1; done; \
	done

eco-bench: eco-sources
	signoff run signoff/$(TOP)_rev$(REV).toml --only design,bench --out $(ECO_DIR)/signoff -j 2

# REVISION CHECKS
# The white-box checks of the revision's testbench over its twelve runs, its gate probe where it
# has one, and the power of its routed database. ECO_RTL_DIR takes a changed copy of the
# revision's RTL, with the files named as in its design description.
ECO_RTL_DIR ?= $(ECO_DIR)/rtl
ECO_CHECK_RTL = $(patsubst $(ECO_DIR)/rtl/%,$(ECO_RTL_DIR)/%,$(ECO_RTL))
ECO_WHITE_BOX_DIR ?= $(ECO_DIR)/white_box

eco-white-box: eco-sources
	$(MAKE) --no-print-directory white-box RTL_FILES="$(ECO_CHECK_RTL)" WHITE_BOX_TB=$(ECO_DIR)/tb \
	  WHITE_BOX_RUNS=eco/rev$(REV)/design.json WHITE_BOX_DIR=$(ECO_WHITE_BOX_DIR)

# The gate probe is bound into ilf_back and counts the cycles in which the lanes' gate is closed.
# A run fails when the gate closes on an ALF-on segment or a filtered block, when it closes beside
# an open pass-through gate with the bit clear, or when it never closes on ALF-off segments alone
# with the bit set or switched.
GATE_PROBE_DIR ?= $(ECO_DIR)/gate_probe
GATE_PROBE_RUNS := "clear +test=twopics +seed=7" \
                   "switched +test=twopics +seed=7 +alf_gate=switch" \
                   "set +test=twopics +seed=7 +alf_gate=set" \
                   "back_set +test=corners +case=twopics_back +seed=2 +alf_gate=set"

eco-gate-probe: eco-sources
	test -f $(ECO_DIR)/tb/gate_probe.sv || { echo "eco-gate-probe: revision $(REV) has no gate probe"; exit 1; }
	rm -rf $(GATE_PROBE_DIR)
	mkdir -p $(GATE_PROBE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module sorapiss_ilf_tb -j $(SIM_THREADS) -CFLAGS -O1 \
	  --Mdir $(GATE_PROBE_DIR)/obj -o bench $(CELL_MODELS) $(ECO_CHECK_RTL) \
	  $(addprefix $(ECO_DIR)/tb/,ilf_link_bfm.sv ilf_axi_bfm.sv sorapiss_ilf_tb.sv gate_probe.sv) \
	  > $(GATE_PROBE_DIR)/build.log 2>&1 || { tail -20 $(GATE_PROBE_DIR)/build.log; exit 1; }
	printf '%s\n' $(GATE_PROBE_RUNS) | xargs -P 4 -L 1 sh -c \
	  'name=$$0; $(GATE_PROBE_DIR)/obj/bench "$$@" +period_ns=$(CORE_PERIOD_NS) > $(GATE_PROBE_DIR)/$$name.log 2>&1; true'
	python3 flow/check_gate_probe.py --clear clear --closing switched set back_set --logs $(GATE_PROBE_DIR) \
	  --table $(GATE_PROBE_DIR)/probe.txt

# Power of the revision's routed database, or of any routed database in ECO_POWER_ODB, by the
# base's windows, with CTRL.ALF_GATE clear and set from revision 2 on (ECO_POWER_BITS). The twopics
# run adds a window in its ALF-off picture. The idle limit is checked with the bit clear.
ECO_POWER_DIR ?= $(ECO_DIR)/power
ECO_POWER_ODB ?= $(ECO_RESULTS)/5_route.odb
ALF_OFF_CYCLES ?= 1000
ifneq ($(filter 0 1,$(REV)),)
ECO_POWER_BITS ?= clear
ECO_POWER_WINDOWS ?= idle burst
else
ECO_POWER_BITS ?= clear set
ECO_POWER_WINDOWS ?= idle burst alf_off
endif

# $(1) bit, $(2) window, $(3) run, $(4) its length in clk_core cycles
define eco_window_power
	mkdir -p $(ECO_POWER_DIR)/$(1)
	$(ECO_POWER_DIR)/obj/bench $(3) $(if $(filter set,$(1)),+alf_gate=set) +power_window=$(2) \
	  +power_cycles=$(4) +power_vcd=$(ECO_POWER_DIR)/$(1)/$(2).vcd > $(ECO_POWER_DIR)/$(1)/$(2).log 2>&1 || \
	  { tail -20 $(ECO_POWER_DIR)/$(1)/$(2).log; exit 1; }
	grep "^POWER window" $(ECO_POWER_DIR)/$(1)/$(2).log
	python3 flow/vcd_activity.py --vcd $(ECO_POWER_DIR)/$(1)/$(2).vcd --scope sorapiss_ilf_tb.dut --cycles $(4) \
	  --period-ns $(CORE_PERIOD_NS) --out $(ECO_POWER_DIR)/$(1)/$(2).activity
	rm $(ECO_POWER_DIR)/$(1)/$(2).vcd
	WINDOW=$(2) ACTIVITY=$(ECO_POWER_DIR)/$(1)/$(2).activity ODB=$(ECO_POWER_ODB) SDC=flow/sdc/func.sdc \
	  LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" $(call layout_script,flow/window_power.tcl,$(ECO_POWER_DIR)/$(1)/$(2).rpt)
	grep "^window_power:" $(ECO_POWER_DIR)/$(1)/$(2).rpt

endef

window_run = $(if $(filter alf_off,$(1)),+test=twopics +seed=7,+test=workload)
window_cycles = $(if $(filter idle,$(1)),$(IDLE_CYCLES),$(if $(filter burst,$(1)),$(BURST_CYCLES),$(ALF_OFF_CYCLES)))

eco-power: eco-sources
	test -f $(ECO_POWER_ODB) || { echo "eco-power: no routed database $(ECO_POWER_ODB)"; exit 1; }
	rm -rf $(ECO_POWER_DIR)
	mkdir -p $(ECO_POWER_DIR)
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DPOWER_WINDOW --top-module sorapiss_ilf_tb -j $(SIM_THREADS) -CFLAGS -O1 \
	  --Mdir $(ECO_POWER_DIR)/obj -o bench $(CELL_MODELS) $(ECO_CHECK_RTL) \
	  $(addprefix $(ECO_DIR)/tb/,ilf_link_bfm.sv ilf_axi_bfm.sv sorapiss_ilf_tb.sv) \
	  > $(ECO_POWER_DIR)/build.log 2>&1 || { tail -20 $(ECO_POWER_DIR)/build.log; exit 1; }
	$(foreach bit,$(ECO_POWER_BITS),$(foreach window,$(ECO_POWER_WINDOWS),$(call eco_window_power,$(bit),$(window),$(call window_run,$(window)),$(call window_cycles,$(window)))))
	python3 flow/power_table.py --dir $(ECO_POWER_DIR) --bits $(ECO_POWER_BITS) --windows $(ECO_POWER_WINDOWS) \
	  --database $(ECO_POWER_ODB) --out $(ECO_POWER_DIR)/power.txt
	$(if $(and $(filter clear,$(ECO_POWER_BITS)),$(filter idle,$(ECO_POWER_WINDOWS)),$(filter burst,$(ECO_POWER_WINDOWS))),\
	  python3 flow/check_idle_power.py --idle $(ECO_POWER_DIR)/clear/idle.rpt --burst $(ECO_POWER_DIR)/clear/burst.rpt --max $(IDLE_POWER_MAX))

# The revision's own tests: its sign-off bench, the white-box checks and the gate probe.
eco-test:
	status=0; \
	$(MAKE) --no-print-directory eco-bench REV=$(REV) || status=1; \
	$(MAKE) --no-print-directory eco-white-box REV=$(REV) || status=1; \
	if [ $(REV) -ge 2 ]; then $(MAKE) --no-print-directory eco-gate-probe REV=$(REV) || status=1; fi; \
	exit $$status

# ECO STAGE
# The revision's RTL is synthesized as the base was, the registers whose next state changed are
# found against the start's netlist, and their cones are copied into the start's routed database.
# Only the new and resized cells are placed, the touched nets are routed again, and setup and hold
# are repaired on the extracted layout. Revision 0 is the base's own ECO, which brings the mends of
# rtl/ since the netlist freeze onto the flow's routed layout, and is the base that is handed off.
# Revision 1 starts from revision 0 and revision N from revision N-1, each in build/eco/revN/flow.
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/$(TOP)/base
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_LAYOUT_REPORTS := $(ECO_FLOW)/reports/asap7/$(TOP)/base
ifeq ($(REV),0)
ECO_RTL = $(addprefix $(ECO_DIR)/,$(RTL_FILES))
else
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/rev$(REV)/design.json"))["files"]))')
endif

ifeq ($(REV),0)
ECO_START_FLOW ?= $(BUILD)
else
ECO_START_FLOW ?= build/eco/rev$(shell expr $(REV) - 1)/flow
endif
ECO_START_ODB ?= $(ECO_START_FLOW)/results/asap7/$(TOP)/base/6_1_fill.odb
ECO_START_DEF ?= $(ECO_START_FLOW)/def/6_final.def
ECO_START_NETLIST ?= $(ECO_START_FLOW)/synth/synth.v
ECO_START_CHAINS ?= $(ECO_START_FLOW)/reports/asap7/$(TOP)/base/scan_chains.txt

.PHONY: eco eco-synth eco-cones eco-patch eco-route eco-gds eco-equiv eco-prove eco-compare eco-scan-sim eco-form-check

$(ECO_FLOW)/synth/inputs: FORCE
	@$(MAKE) --no-print-directory eco-sources REV=$(REV)
	$(call inputs,$(ECO_RTL) flow/sdc/func.sdc tools/synth.tcl tools/flow.mk,$(TOP) $(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(ECO_FLOW)/synth/synth.v: $(ECO_FLOW)/synth/inputs
	$(call synthesize,$(ECO_FLOW)/synth,$(ECO_RTL),flow/sdc/func.sdc)

eco-synth: $(ECO_FLOW)/synth/synth.v

# CONES
# The start's netlist is written from its database, with the scan ports, so that the copied cones
# reuse every net of the layout that already carries a function the revision needs. The start's
# files are read, never made, so that the ECO cannot start a rebuild of the base. Every changed
# register takes the revision's whole cone by default, as synthesis timed it; --cut-points instead
# rewires the old logic where the two part, with fewer cells and longer paths.
ECO_PATCH := $(ECO_FLOW)/patch
ECO_PREFIX := eco$(REV)_
ECO_CONES_ARGS ?=

$(ECO_PATCH)/start.v: $(ECO_START_ODB)
	mkdir -p $(ECO_PATCH)
	SCAN_PORTS=keep ODB=$(ECO_START_ODB) NETLIST=$@ $(call layout_script,flow/write_netlist.tcl,$(ECO_PATCH)/start_netlist.log)

# A revision that gives its own patch (eco/revN/patch.sv, with its clock in patch.sdc) has it
# synthesized alone and bound to the start's pins by eco/revN/patch.map. The revision's full
# netlist is still made, for the proofs and the sign-off.
ECO_PATCH_SOURCE := $(wildcard eco/rev$(REV)/patch.sv)
ECO_PATCH_TOP = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(ECO_PATCH_SOURCE) | head -1)

ifneq ($(ECO_PATCH_SOURCE),)
$(ECO_PATCH)/source/inputs: FORCE
	$(call inputs,$(ECO_PATCH_SOURCE) eco/rev$(REV)/patch.sdc tools/synth.tcl tools/flow.mk,$(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(ECO_PATCH)/source/synth.v: $(ECO_PATCH)/source/inputs
	$(call synthesize,$(ECO_PATCH)/source,$(ECO_PATCH_SOURCE),eco/rev$(REV)/patch.sdc,$(ECO_PATCH_TOP))

$(ECO_PATCH)/patch.tcl: $(ECO_PATCH)/source/synth.v eco/rev$(REV)/patch.map $(ECO_FLOW)/synth/synth.v $(ECO_PATCH)/start.v \
  flow/eco_patch_map.py flow/eco_cones.py flow/scan_shift.py
	python3 flow/eco_patch_map.py --netlist $(ECO_PATCH)/source/synth.v --netlist-top $(ECO_PATCH_TOP) --map eco/rev$(REV)/patch.map \
	  --layout $(ECO_PATCH)/start.v --revision $(ECO_FLOW)/synth/synth.v --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --prefix $(ECO_PREFIX) \
	  --patch $@ --report $(ECO_PATCH)/patch.rpt --endpoints $(ECO_PATCH)/endpoints.txt
else
# A revision may list register pins whose loads in the changed cones take a revision net instead
# (eco/revN/leaf_cuts.txt), so that a changed decode is cut at its inputs and the logic behind it
# stays in place.
ECO_LEAF_CUTS := $(wildcard eco/rev$(REV)/leaf_cuts.txt)

# The cones are proved against the revision's netlist before the patch is taken: endpoints that the
# proof finds wrong take their whole cone in a further round (eco_cones_proved, tools/eco.mk).
$(ECO_PATCH)/patch.tcl: $(ECO_FLOW)/synth/synth.v $(ECO_PATCH)/start.v flow/eco_cones.py flow/scan_shift.py $(ECO_LEAF_CUTS) \
  flow/eco_patch.tcl flow/write_netlist.tcl flow/netlist_drop_port.py tools/eco_points.py tools/eco.mk
	$(call eco_cones_proved,--base $(ECO_START_NETLIST) --revision $(ECO_FLOW)/synth/synth.v --layout $(ECO_PATCH)/start.v \
	  --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --prefix $(ECO_PREFIX) $(ECO_CONES_ARGS) \
	  $(if $(ECO_LEAF_CUTS),--leaf-cuts $(ECO_LEAF_CUTS)) --report $(ECO_PATCH)/cones.rpt \
	  --endpoints $(ECO_PATCH)/endpoints.txt,$@,$(ECO_PROOF_DIR))
endif

# A database proved against the revision's netlist, register by register (ECO_PROVE_ODB, in
# ECO_PROVE_DIR); the endpoints that differ are listed in wrong.txt.
ECO_PROOF_DIR = $(realpath build)/eco/rev$(REV)/flow/patch/proof
eco-prove:
	$(call require,$(ECO_PROVE_ODB) $(ECO_FLOW)/synth/synth.v,make eco-synth REV=$(REV) and a database)
	$(call eco_prove,$(ECO_PROVE_DIR),$(ECO_PROVE_ODB),$(ECO_FLOW)/synth/synth.v)

eco-cones: $(ECO_PATCH)/patch.tcl

# PATCH, PLACEMENT AND SIZING
# The new cells are sized and buffered on placement estimates with every other cell held, for the
# changed endpoints alone, and only new and resized cells are placed.
$(ECO_PATCH)/patched.odb: $(ECO_PATCH)/patch.tcl flow/eco_patch.tcl $(ECO_START_CHAINS)
	mkdir -p $(ECO_LAYOUT_REPORTS)
	ODB=$(ECO_START_ODB) PATCH=$(ECO_PATCH)/patch.tcl PREFIX=$(ECO_PREFIX) CHAINS_IN=$(ECO_START_CHAINS) \
	  CHAINS_OUT=$(ECO_LAYOUT_REPORTS)/scan_chains.txt TOUCHED=$(ECO_PATCH)/touched_nets.txt \
	  START_CELLS=$(ECO_PATCH)/start_cells.txt ODB_OUT=$@ $(call layout_script,flow/eco_patch.tcl,$(ECO_PATCH)/patch.log)
	grep "FLW-0944\|FLW-0947" $(ECO_PATCH)/patch.log

$(ECO_PATCH)/sized.odb: $(ECO_PATCH)/patched.odb $(ECO_SIZING_SCRIPT)
	ODB=$< SDC=flow/sdc/func.sdc SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  DONT_USE="$(DONT_USE)" TOUCHED=$(ECO_PATCH)/touched_nets.txt START_CELLS=$(ECO_PATCH)/start_cells.txt \
	  PREFIX=$(ECO_PREFIX) TOUCHED_OUT=$(ECO_PATCH)/touched_sized.txt ENDPOINTS=$(ECO_PATCH)/endpoints.txt ODB_OUT=$@ \
	  $(call layout_script,$(ECO_SIZING_SCRIPT),$(ECO_PATCH)/sizing.log)
	grep "FLW-095\|^wns\|^tns" $(ECO_PATCH)/sizing.log

eco-patch: $(ECO_PATCH)/sized.odb

# ROUTE
drc_count = $$(cat $(1) 2>/dev/null | grep -c 'violation type')

$(ECO_PATCH)/routed.odb: $(ECO_PATCH)/sized.odb flow/eco_route.tcl
	ODB=$< TOUCHED=$(ECO_PATCH)/touched_sized.txt DRC_REPORT=$(ECO_LAYOUT_REPORTS)/eco_route_drc.rpt ODB_OUT=$@ \
	  $(call layout_script,flow/eco_route.tcl,$(ECO_PATCH)/route.log)
	@echo "eco route: $(call drc_count,$(ECO_LAYOUT_REPORTS)/eco_route_drc.rpt) router violations"

eco-route: $(ECO_PATCH)/routed.odb

# REPAIR
# Setup and hold are repaired on the extracted layout with only new cells placed, their nets
# routed again, and the hold ends then mended as the base's routed stage mends them.
$(ECO_RESULTS)/5_route.odb: $(ECO_PATCH)/routed.odb $(ECO_REPAIR_SCRIPT) flow/hold_eco.tcl flow/stage_report.tcl flow/sdc/func.sdc
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_FLOW)/def
	ODB=$< ODB_OUT=$(ECO_PATCH)/repaired.odb SDC=flow/sdc/func.sdc DRC_REPORT=$(ECO_LAYOUT_REPORTS)/5_route_drc.rpt \
	  SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(call layout_script,$(ECO_REPAIR_SCRIPT),$(ECO_PATCH)/repair.log)
	ODB=$(ECO_PATCH)/repaired.odb ODB_OUT=$@ SDC=flow/sdc/func.sdc DRC_REPORT=$(ECO_LAYOUT_REPORTS)/5_route_drc.rpt \
	  SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(call layout_script,flow/hold_eco.tcl,$(ECO_PATCH)/hold_eco.log)
	grep "FLW-0981\|FLW-0982" $(ECO_PATCH)/hold_eco.log
	STAGE=route ODB=$@ SDC=flow/sdc/func.sdc DEF=$(ECO_FLOW)/def/5_route.def \
	  SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(call layout_script,flow/stage_report.tcl,$(ECO_REPORTS)/route.rpt)
	grep "^route:\|^clock:\|^scan_en:" $(ECO_REPORTS)/route.rpt
	@echo "route: $(call drc_count,$(ECO_LAYOUT_REPORTS)/5_route_drc.rpt) router violations"

# FILL, GDS AND CHANGES
# The stock flow's last stages run on the ECO's folder as they ran on the base. Cells added and
# moved are counted against the start, and for a later revision against the base (revision 0).
ifeq ($(REV),0)
ECO_BASE_DEF ?= $(BUILD)/def/6_final.def
else
ECO_BASE_DEF ?= build/eco/rev0/flow/def/6_final.def
endif

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	cp $(dir $(ECO_START_ODB))6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(call eco_layout,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc,$(ECO_FLOW)/fill.log,$(ECO_FLOW))
	ODB=$(ECO_RESULTS)/6_1_fill.odb DEF=$(ECO_RESULTS)/6_final.def $(call layout_script,flow/write_def.tcl,$(ECO_FLOW)/def/6_final.log)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FLOW)/def/6_final.def
	$(call eco_layout,do-gds,$(ECO_FLOW)/gds.log,$(ECO_FLOW))
	python3 flow/eco_changes.py --start $(ECO_START_DEF) --final $(ECO_FLOW)/def/6_final.def --out $(ECO_REPORTS)/changes_start
	python3 flow/eco_changes.py --start $(ECO_BASE_DEF) --final $(ECO_FLOW)/def/6_final.def --out $(ECO_REPORTS)/changes_base
	cp $(ECO_FLOW)/synth/synth.v $(ECO_RESULTS)/1_2_yosys.v

eco-gds: $(ECO_RESULTS)/6_final.gds

# The routed ECO proved against the revision's netlist; any endpoint that differs fails it.
ECO_EQUIV_DIR = $(realpath build)/eco/rev$(REV)/flow/equiv

eco-equiv: $(ECO_RESULTS)/5_route.odb
	mkdir -p $(ECO_EQUIV_DIR)
	$(call eco_prove,$(ECO_EQUIV_DIR),$(ECO_RESULTS)/5_route.odb,$(ECO_FLOW)/synth/synth.v)
	@test ! -s $(ECO_EQUIV_DIR)/wrong.txt || { echo "eco-equiv: $$(wc -l < $(ECO_EQUIV_DIR)/wrong.txt) endpoints differ from the revision's netlist, such as"; head -5 $(ECO_EQUIV_DIR)/wrong.txt; exit 1; }
	@echo "eco-equiv: every register and output of revision $(REV) proved equal to its netlist"

eco: eco-gds eco-equiv

# CHECKS OF THE ECO
# The sign-off's equiv and rtl checks prove the revision's final netlist against its synthesized
# netlist and its RTL; the scan shift traces the chains against the listing that the patch wrote.

# Every register of the patched layout against the revision's netlist by random patterns, and the
# changed registers by a SAT proof of their cones; a quick look ahead of the full proof.
eco-compare: $(ECO_RESULTS)/5_route.odb
	mkdir -p $(ECO_FLOW)/compare
	SCAN_PORTS=keep ODB=$(ECO_RESULTS)/5_route.odb NETLIST=$(ECO_FLOW)/compare/5_route.v \
	  $(call layout_script,flow/write_netlist.tcl,$(ECO_FLOW)/compare/write_netlist.log)
	python3 flow/eco_compare.py --revision $(ECO_FLOW)/synth/synth.v --layout $(ECO_FLOW)/compare/5_route.v --top $(TOP) \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib))
	python3 flow/eco_cone_proof.py --revision $(ECO_FLOW)/synth/synth.v --layout $(ECO_FLOW)/compare/5_route.v \
	  --report $(ECO_PATCH)/$(if $(ECO_PATCH_SOURCE),patch.rpt,cones.rpt) --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --out $(ECO_FLOW)/compare/proof

# FORM CHECK
# A revision may keep an earlier RTL form of itself as a diff against the base (reference.diff).
# The unit that it changes is synthesized alone from both forms and proved equal from reset with
# the registers free, since the two forms hold different registers.
ECO_FORM_REFERENCE := eco/rev$(REV)/reference.diff
ECO_FORM_UNIT ?= ilf_scheduler
ECO_FORM_DIR = $(realpath build)/eco/rev$(REV)/form

eco-form-check: eco-sources
	rm -rf $(ECO_FORM_DIR)
	mkdir -p $(ECO_FORM_DIR)/reference
	cp -r rtl $(ECO_FORM_DIR)/reference
	patch -s -p1 -d $(ECO_FORM_DIR)/reference < $(ECO_FORM_REFERENCE)
	$(call eco_form_check,$(ECO_FORM_DIR),$(ECO_FORM_UNIT),$(ECO_FORM_DIR)/reference/rtl/$(ECO_FORM_UNIT).sv,$(abspath $(ECO_DIR))/rtl/$(ECO_FORM_UNIT).sv)

eco-scan-sim: $(ECO_RESULTS)/5_route.odb
	mkdir -p $(ECO_FLOW)/scan
	SCAN_PORTS=keep ODB=$(ECO_RESULTS)/5_route.odb NETLIST=$(ECO_FLOW)/scan/5_route.v \
	  $(call layout_script,flow/write_netlist.tcl,$(ECO_FLOW)/scan/write_netlist.log)
	python3 flow/scan_shift.py --netlist $(ECO_FLOW)/scan/5_route.v --top $(TOP) --chains $(ECO_LAYOUT_REPORTS)/scan_chains.txt \
	  --models $(KIT_MODELS) $(SRAM_MODELS) --vt-models $(ECO_FLOW)/scan/vt_models.v --testbench $(ECO_FLOW)/scan/scan_shift_tb.sv
	$(call simulate_netlist,scan_shift_tb,$(KIT_MODELS) $(ECO_FLOW)/scan/vt_models.v $(SRAM_MODELS) \
	  $(ECO_FLOW)/scan/5_route.v $(ECO_FLOW)/scan/scan_shift_tb.sv,$(ECO_FLOW)/scan/scan_shift.log)

# HAND-OFF
# The hand-off of the base (make handoff) or of revision N (make handoff REV=N) is written from the
# final database of its flow folder into build/handoff/NAME. The base's database is its own ECO
# (revision 0) on the flow's routed layout. The flow folder is read and never made, so a missing
# input stops the target; HANDOFF_FLOW may name a folder built elsewhere.
ifeq ($(origin REV),file)
HANDOFF_NAME := base
HANDOFF_MAKER := make eco REV=0
HANDOFF_FLOW ?= build/eco/rev0/flow
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)
HANDOFF_POWER ?= build/eco/rev0/power
UTIL_ODBS ?= $(addprefix $(RESULTS)/,2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb) $(HANDOFF_FLOW)/results/asap7/$(TOP)/base/5_route.odb
else
HANDOFF_NAME := rev$(REV)
HANDOFF_MAKER := make eco REV=$(REV)
HANDOFF_FLOW ?= $(ECO_FLOW)
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)_rev$(REV)
HANDOFF_POWER ?= $(ECO_POWER_DIR)
UTIL_ODBS ?= $(HANDOFF_FLOW)/results/asap7/$(TOP)/base/5_route.odb
endif
HANDOFF_RESULTS = $(HANDOFF_FLOW)/results/asap7/$(TOP)/base
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_1_fill.odb
HANDOFF := build/handoff/$(HANDOFF_NAME)
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
CORNER_LIBS_SS = $(SLOW_LIBS) $(MACRO_LIBS)
CORNER_LIBS_TT = $(TYPICAL_LIBS) $(MACRO_LIBS)
CORNER_LIBS_FF = $(FAST_LIBS) $(MACRO_LIBS)

# The files committed under handoff/NAME, which the sign-off compares with a rebuild. The abstract
# is committed once, since no revision moves a pin, and the constraints are those of flow/sdc.
HANDOFF_COMMITTED = $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib.gz) clock.rpt utilization.rpt \
  changes_start.txt changes_start_added.txt changes_start_moved.txt

# $(1) files, $(2) what makes them
define require
	@for file in $(1); do test -s $$file || { echo "hand-off: $$file is missing ($(2))"; exit 1; }; done
endef

.PHONY: views timing-report clock-report utilization handoff-views handoff handoff-commit

# VIEWS
# The abstract and the netlist in one session, and the timing view and parasitics of each corner in
# a session of its own, from constraints without the driving cells, which would otherwise be counted
# into every arc of the model. The writer's name and version are taken off the first line of the
# abstract and the models, so that the committed copies follow the design and not the tool, and
# the models are compressed without a file name or time, so that a rebuild gives the same bytes.
define corner_view
	CORNER=$(1) DESIGN=$(TOP) VIEWS=$(HANDOFF) ODB=$(HANDOFF_ODB) SDC=$(HANDOFF_LOGS)/model.sdc LIBS="$(CORNER_LIBS_$(1))" \
	  $(call layout_script,flow/write_views.tcl,$(HANDOFF_LOGS)/view_$(1).log)
	sed -i '1{/generated-by/d}' $(HANDOFF)/$(TOP)_$(1).lib
	gzip -n -9 -c $(HANDOFF)/$(TOP)_$(1).lib > $(HANDOFF)/$(TOP)_$(1).lib.gz

endef

views:
	$(call require,$(HANDOFF_ODB) $(HANDOFF_RESULTS)/6_final.gds,$(HANDOFF_MAKER) in $(HANDOFF_FLOW))
	mkdir -p $(HANDOFF_LOGS)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/$(TOP).gds
	cp flow/sdc/func.sdc $(HANDOFF)/$(TOP)_func.sdc
	cp flow/sdc/shift.sdc $(HANDOFF)/$(TOP)_shift.sdc
	grep -v set_driving_cell flow/sdc/func.sdc > $(HANDOFF_LOGS)/model.sdc
	CORNER=none DESIGN=$(TOP) VIEWS=$(HANDOFF) ODB=$(HANDOFF_ODB) LIBS="$(CORNER_LIBS_SS)" \
	  $(call layout_script,flow/write_views.tcl,$(HANDOFF_LOGS)/abstract.log)
	sed -i '1{/generated-by/d}' $(HANDOFF)/$(TOP).lef
	$(foreach corner,$(HANDOFF_CORNERS),$(call corner_view,$(corner)))
	ls -l $(HANDOFF)

# TIMING
# Worst setup and hold paths of each mode and corner on the corner's parasitics of the views, for
# a database that has no sign-off output.
define corner_timing
	MODE=$(2) CORNER=$(1) ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF)/$(TOP)_$(1).spef SDC=flow/sdc/$(2).sdc OUT_DIR=$(HANDOFF)/timing \
	  LIBS="$(CORNER_LIBS_$(1))" $(call layout_script,flow/timing_report.tcl,$(HANDOFF_LOGS)/timing_$(2)_$(1).log)
	grep "^timing:" $(HANDOFF_LOGS)/timing_$(2)_$(1).log

endef

timing-report:
	$(call require,$(HANDOFF_ODB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef),make views)
	rm -rf $(HANDOFF)/timing
	mkdir -p $(HANDOFF)/timing
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(call corner_timing,$(corner),$(mode))))
	grep -h "^timing:" $(HANDOFF_LOGS)/timing_*.log > $(HANDOFF)/timing/summary.rpt

# CLOCK FIGURES
# Insertion delay and skew of the ungated tree and of each root gate's branch, the SRAM clock leads
# by group, and the worst clock-pin slew of each, on extracted parasitics of a routed database at SS
# and at FF, one session a corner.
CLOCK_ODB ?= $(HANDOFF_ODB)
CLOCK_DIR ?= $(HANDOFF)/clock

define corner_clock
	CORNER=$(1) ODB=$(CLOCK_ODB) SDC=flow/sdc/func.sdc OUT_DIR=$(CLOCK_DIR) LIBS="$(CORNER_LIBS_$(1))" \
	  $(call layout_script,flow/clock_report.tcl,$(CLOCK_DIR)/clock_$(1).log)

endef

clock-report:
	$(call require,$(CLOCK_ODB),a routed database)
	mkdir -p $(CLOCK_DIR)
	$(foreach corner,SS FF,$(call corner_clock,$(corner)))
	grep -h "^clock_report:" $(CLOCK_DIR)/clock_SS.log $(CLOCK_DIR)/clock_FF.log > $(CLOCK_DIR)/clock.rpt
	cat $(CLOCK_DIR)/clock.rpt

# UTILIZATION
# Cells of each kind against the core, the core less the macros and the core less the macros'
# halos, at each stage of the flow and at the routed ECO for the base, and at the routed stage for a
# revision.
define stage_utilization
	STAGE=$(basename $(notdir $(1))) ODB=$(1) $(call layout_script,flow/utilization.tcl,$(HANDOFF_LOGS)/utilization_$(basename $(notdir $(1))).log)
	grep "^utilization:" $(HANDOFF_LOGS)/utilization_$(basename $(notdir $(1))).log >> $(HANDOFF)/utilization.rpt

endef

utilization:
	$(call require,$(UTIL_ODBS),make gds and $(HANDOFF_MAKER))
	mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF)/utilization.rpt
	$(foreach odb,$(UTIL_ODBS),$(call stage_utilization,$(odb)))
	cat $(HANDOFF)/utilization.rpt

# HAND-OFF FOLDER
# The views with the database, its DEF, timing, clock and utilization figures, the power reports
# that exist, and for a revision the cells added and moved. The timing comes from the sign-off's
# output folder when it holds every report and is newer than the database, and from timing-report
# otherwise; the folder's README says which, and which power figures were not measured.
HANDOFF_CHANGES = $(foreach list,start start_added start_moved start_removed start_resized base base_added base_moved, \
  $(HANDOFF_FLOW)/reports/changes_$(list).txt)
SIGNOFF_TIMING = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold, \
  $(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/$(check).rpt)))

# The committed part is quick to build, so the full sign-off builds it first.
handoff-views: views clock-report utilization
	cp $(CLOCK_DIR)/clock.rpt $(HANDOFF)/clock.rpt
	@# A change list may be empty (no cell removed), so only its presence is required.
	@for file in $(HANDOFF_CHANGES); do test -e $$file || { echo "hand-off: $$file is missing ($(HANDOFF_MAKER))"; exit 1; }; done
	rm -rf $(HANDOFF)/changes && mkdir -p $(HANDOFF)/changes && \
	  cp $(HANDOFF_CHANGES) $(HANDOFF)/changes/ && cp $(HANDOFF)/changes/changes_start*.txt $(HANDOFF)/

handoff: handoff-views
	$(call require,$(HANDOFF_FLOW)/def/6_final.def,$(HANDOFF_MAKER) in $(HANDOFF_FLOW))
	cp $(HANDOFF_ODB) $(HANDOFF)/$(TOP).odb
	cp $(HANDOFF_FLOW)/def/6_final.def $(HANDOFF)/$(TOP).def
	rm -rf $(HANDOFF)/power
	mkdir -p $(HANDOFF)/power
	if ls $(SIGNOFF_TIMING) > /dev/null 2>&1 && [ $(firstword $(SIGNOFF_TIMING)) -nt $(HANDOFF_ODB) ]; then \
	  rm -rf $(HANDOFF)/timing; mkdir -p $(HANDOFF)/timing; \
	  for mode in func shift; do for corner in $(HANDOFF_CORNERS); do for check in setup hold; do \
	    cp $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/$$check.rpt $(HANDOFF)/timing/$${mode}_$${corner}_$$check.rpt || exit 1; \
	  done; done; done; \
	  echo "sign-off output $(HANDOFF_SIGNOFF)/timing" > $(HANDOFF_LOGS)/timing_source; \
	else \
	  $(MAKE) --no-print-directory timing-report || exit 1; \
	  echo "flow/timing_report.tcl on the parasitics of the views" > $(HANDOFF_LOGS)/timing_source; \
	fi
	if [ -d $(HANDOFF_POWER) ]; then cd $(HANDOFF_POWER) && find . \( -name '*.rpt' -o -name power.txt \) -print0 | \
	  xargs -0 -r cp --parents -t $(CURDIR)/$(HANDOFF)/power; fi
	if [ -s $(HANDOFF_SIGNOFF)/power/power.log ]; then cp $(HANDOFF_SIGNOFF)/power/power.log $(HANDOFF)/power/workload.log; fi
	{ echo "Hand-off of $(HANDOFF_NAME) from $(HANDOFF_FLOW)"; \
	  echo "timing: `cat $(HANDOFF_LOGS)/timing_source`"; \
	  for report in idle burst alf_off; do \
	    found=`cd $(HANDOFF_POWER) 2>/dev/null && find . -name $$report.rpt | sort`; \
	    if [ -z "$$found" ]; then echo "power: $$report not measured"; fi; \
	    for file in $$found; do \
	      if [ $(HANDOFF_POWER)/$$file -ot $(HANDOFF_ODB) ]; then echo "power: $$file is older than the database"; \
	      else echo "power: $$file from $(HANDOFF_POWER)"; fi; \
	    done; \
	  done; \
	  if [ -s $(HANDOFF)/power/workload.log ]; then echo "power: workload from $(HANDOFF_SIGNOFF)"; else echo "power: workload not measured"; fi; \
	} > $(HANDOFF)/README
	cat $(HANDOFF)/README
	ls -l $(HANDOFF) $(HANDOFF)/timing $(HANDOFF)/power

# The committed part of a hand-off, renewed from the last build
handoff-commit:
	$(call require,$(addprefix $(HANDOFF)/,$(TOP).lef $(HANDOFF_COMMITTED)),make handoff)
	mkdir -p handoff/$(HANDOFF_NAME)
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) handoff/$(HANDOFF_NAME)/
	cp $(HANDOFF)/$(TOP).lef handoff/

# FULL SIGN-OFF
# The layout to GDS with the ECOs up to its own, its hand-off views, the sign-off command in full on
# its configuration, and the project's own checks on the same build. For the base (make signoff)
# these are the floorplan, grid and four-state reset, the equivalence of the flow's routed netlist
# with the RTL that it was built from, and on the base's ECO (revision 0) the SLVT share, scan shift
# and power by the workload's windows. For revision N (make signoff REV=N) they are the scan shift
# and SLVT share of its routed netlist, and its power by the same windows (from revision 2 on with
# CTRL.ALF_GATE clear and set, and the ALF-off picture). The sign-off's equiv and rtl checks prove
# the final netlist against its synthesized netlist and its RTL.
ifeq ($(origin REV),file)
SIGNOFF_NAME := $(TOP)
SIGNOFF_REVS := 0
SIGNOFF_VIEWS := handoff-views
else
SIGNOFF_NAME := $(TOP)_rev$(REV)
SIGNOFF_REVS := $(shell seq 0 $(REV))
SIGNOFF_VIEWS := handoff-views REV=$(REV)
endif
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4

signoff:
	$(MAKE) --no-print-directory gds
	for rev in $(SIGNOFF_REVS); do $(MAKE) --no-print-directory eco REV=$$rev || exit 1; done
	$(MAKE) --no-print-directory $(SIGNOFF_VIEWS)
	status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(if $(filter $(TOP),$(SIGNOFF_NAME)),$(signoff_base_checks),$(signoff_revision_checks)) \
	exit $$status

signoff_base_checks = \
	for target in check-floorplan check-grid xcheck; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=5_route || status=1; \
	$(MAKE) --no-print-directory eco-scan-sim REV=0 || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DEF=build/eco/rev0/flow/def/6_final.def || status=1; \
	$(MAKE) --no-print-directory eco-power REV=0 || status=1;

signoff_revision_checks = \
	$(MAKE) --no-print-directory eco-scan-sim REV=$(REV) || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DEF=$(ECO_FLOW)/def/6_final.def || status=1; \
	$(MAKE) --no-print-directory eco-power REV=$(REV) || status=1;

clean:
	rm -rf $(BUILD)

FORCE:
