Full sign-off
=============

Release runs
------------

The sign-off of record is made by release runs (``signoff run --release``), one full run at a time:
the base (route-20) first, then revision 1 and revision 2, each on its own configuration.

The build
~~~~~~~~~

Main at commit effe7fb was cloned into an empty folder with an empty build folder of its own, and
``make signoff`` rebuilt the base from committed files: synthesis to GDS and the hand-off views in 15
minutes at 8 threads. The rebuild repeated route-20 exactly: placement -27.9 ps, the tree's estimates
-0.8 ps and hold -25.2 ps, global route -4.0 ps with one overflowing track, routed +0.4 ps and hold
+5.1 ps with 0 router violations, and a final DEF whose SHA-256 (31047935ba39...) is the one that
route-20's earlier sign-off run read. ``make eco REV=1`` and ``REV=2`` then rebuilt both revisions on
it with the same changes as before (165 added, 0 removed, 202 resized, 29 moved; 276, 13, 235 and
72). That one build serves the three runs; the commits after effe7fb change records and documents
only.

What the release bars take
~~~~~~~~~~~~~~~~~~~~~~~~~~

A short release run could not be made: ``--release`` with ``--only`` stops at once with
``SIGNOFF ERROR: a release runs every check: drop --only``. Whether the release bars count the
project's own rows of ``signoff/pending`` (the stage estimates before routing) as open was therefore
not found out; those rows were moved out before the first run, to ``flow/stage_floors.txt``, where
the flow keeps them as floors that gate CI and the start of detailed routing. ``signoff/pending`` no
longer exists.

The first start, ``--release --record``, stopped at once with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``, after the layout had been built
(the project's own checks that ``make signoff`` runs after the command all passed on it: floorplan,
grid, four-state reset, idle power 11.6%, SLVT 7.96%, scan shift through 40 chains, and the routed
netlist proved equivalent to the RTL). The record was therefore renewed first by a run of the checks
that give its figures, and the release run compares with it.

What failed, and what runs next
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of route-20 passed 29 checks and failed one: ``record``, since four of its figures
(``timed_endpoints``, ``exceptions``, ``excepted_endpoints`` and ``max_delays_ns``, which the
constraint audit of the constrained and exceptions checks gives) were not in ``runs/signoff.csv``.
The record run before it had left those two checks out, since they take over two hours; the record
check compares every main figure that a release run measures. The layout and everything measured on
it passed: setup +8.7 ps at SS and hold +5.8 ps at FF, IR drop 1.91% on VDD and 2.07% on VSS, 16 of
16 clock items, DRC, LVS, mutants, coverage and the three goals.

The cause is in the record, not in the design, and the fix is there: a record run of the constrained
and exceptions checks alone (``signoff run signoff/sorapiss_ilf.toml --only constrained,exceptions
--record``, about 2 hours 15 minutes), whose four figures are committed, and then the release run
again on the same build (about 3 hours). Both did not fit in the rest of this session, so the base's
release run is repeated in the next one, and each revision's record run includes constrained and
exceptions. The four figures that this run measured are 183,093 timed endpoints, 16 exceptions, 464
excepted endpoints and 11.22 ns of max-delay bounds.

Route-20, the record
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sorapiss_ilf.toml -j 4 --only
bench,size,placement,slack,power,routing,parasitics --record`` on the clean build of commit effe7fb,
from 01:41 to 02:33 (52 minutes). It wrote 17 figures, committed in ``runs/signoff.csv`` (commit
9ffcdae): each of route-14's 16 rows renewed, and the workload latency added. It left out
constrained and exceptions, whose four figures the release run then missed in the record.

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   PASS  size         2 of 2 items passed, 41 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  power        4 of 4 items passed, 1546 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  parasitics   3 of 3 items passed, 2051 s
   PASS  slack        42 of 42 items passed, 2054 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  routing      5 of 5 items passed, 3088 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults
   verdict: SIGNOFF PARTIAL (release: False, signoff 1.6d)

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +8.7
     - +107.7
     - +147.6
     - +18.9
     - +11.9
     - +5.8
   * - shift
     - +3066.9
     - +3346.7
     - +3481.6
     - +18.9
     - +11.9
     - +5.8

Figures of the run:

.. code-block:: text

   bench_active_end_ns = 17109.0
   bench_active_start_ns = 3113.0
   bench_backpressure_cycles_per_block = 8.0
   bench_cycles = 23231.0
   bench_cycles_per_block = 7.985
   bench_held_row_cycles_per_block = 8.002
   bench_segment_latency = 54.0
   bench_workload_latency = 53.0
   cell_area_um2 = 35520.00012
   clock_power_mw = 17.771299945910762
   combinational_power_mw = 13.667138198040321
   core_area_um2 = 123675.7248
   core_height_um = 203.04
   core_width_um = 609.12
   die_area_um2 = 127202.9184
   die_height_um = 207.36
   die_width_um = 613.44
   hold_slack_ns = 0.005751
   internal_power_mw = 51.964892261643634
   leakage_power_mw = 4.698334782219199
   logic_cells = 181732
   macro_area_um2 = 40729.92
   macro_power_mw = 70.65514243964574
   pad_power_mw = 0.0
   period_clk_core_ns = 0.7407
   period_clk_reg_ns = 4.0
   period_ns = 0.7407
   placed_cells = 240733
   power_mw = 138.49121018092248
   registers = 43813
   router_violations = 0
   rtl_simulation_s = 24.197000000000003
   sequential_power_mw = 36.39762959733217
   setup_slack_ns = 0.008706
   switching_power_mw = 21.827983193702583
   synth_cells = 182784
   utilisation_pct = 62.03355266691754
   vias = 2669411
   wire_capacitance_FF_pf = 462.6710920968949
   wire_capacitance_SS_pf = 462.6710920968949
   wire_capacitance_TT_pf = 462.6710920968949
   wire_length_um = 2512282.405
   workload_energy_nj = 2397.2516877094777
   workload_ns = 17309.775

Route-20, release run 1
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` (4 jobs, patience 3) in the clean clone pulled to commit
9ffcdae, on the build of commit effe7fb, from 02:33 to 05:35 (3 hours 2 minutes). The hand-off views
were rebuilt first; the project's own checks after the command all passed (floorplan, grid, four-
state reset, idle power 15.269 against 131.146 mW, 11.6%; SLVT 7.96% of 240,733; scan shift through
40 chains over 1,183 cycles; the routed netlist proved equivalent to the RTL).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 115 s
           note: constant outputs that are listed: 126
           note: unread inputs that are listed: 6
   PASS  placement    4 of 4 items passed, 119 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  bench        16 of 16 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 345 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
   PASS  coverage     3 of 3 items passed, 369 s
           note: 17 points in constant functions, or in code that constants switch off, are not counted
   PASS  grid         7 of 7 items passed, 1811 s
   PASS  lvs          7 of 7 items passed, 2005 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    7 of 7 items passed, 2019 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_core_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  rtl          7 of 7 items passed, 2231 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
           note: not a full proof: 282 of 136364 compare points rest on 20000 random cycles (u_back.u_chroma.g_lane[0].u_lane.s4_product[0][10], u_back.u_chroma.g_lane[0].u_lane.s4_product[0][11], u_back.u_chroma.g_la
   PASS  electrical   13 of 13 items passed, 2632 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2636 s
   PASS  slack        42 of 42 items passed, 2647 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2648 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  gatesim      24 of 24 items passed, 2681 s
   PASS  macros       11 of 11 items passed, 2713 s
   PASS  power        4 of 4 items passed, 3104 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  drc          3 of 3 items passed, 5840 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 261 of the die's 1302 windows; --seed draws others
           note: 159129 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6174 s
           note: survivor 102 (control): rtl/ilf_luma_lane.sv:88: u_back.u_chroma.g_lane[0].u_lane.u_ccalf.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_back.u_luma.g_lane[1].u_lane.block_star
           note: survivor 106 (control): rtl/ilf_classifier_column.sv:205: u_back.u_luma.g_column[0].u_column.u_gradients.row_valid stuck at 0 in 'row_arrived || grad_valid || row_valid', in the logic of u_back.u_luma
           note: survivor 108 (control): rtl/ilf_luma_lane.sv:130: u_back.u_luma.g_lane[0].u_lane.promote inverted as the condition of 'if (promote) begin', in the logic of u_back.u_luma.g_lane[0].u_lane.block_vb_top
   PASS  ir           2 of 2 items passed, 9017 s
           note: static, with ideal supplies: VDD at the 55 points of power.sources; VSS at the 56 points of power.sources
   PASS  exceptions   3 of 3 items passed, 9637 s
   PASS  clocks       16 of 16 items passed, 9639 s
   PASS  constrained  19 of 19 items passed, 9640 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_fabric_n, rst_reg_n
   PASS  sdc          21 of 21 items passed, 9641 s
   PASS  routing      5 of 5 items passed, 10749 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   verdict: SIGNOFF FAIL (release: True, signoff 1.6d)

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +8.7
     - +107.7
     - +147.6
     - +18.9
     - +11.9
     - +5.8
   * - shift
     - +3066.9
     - +3346.7
     - +3481.6
     - +18.9
     - +11.9
     - +5.8

Items of the checks kept in full:

.. code-block:: text

   ir: pass drop/VDD: 1.9084 % (at most 3), 13.4 mV at clkbuf_leaf_202_clk_core (324.486, 106.11)
   ir: pass drop/VSS: 2.0664 % (at most 3), 14.5 mV at clkbuf_7_15_0_clk_core (105.678, 27)
   clocks: pass tree/func: 43847 clock pins
   clocks: pass port_skew/func/SS/clk_core: 0.033562 ns (at most 0.037035), u_ingress.port_data[928]$_DFF_P_/CLK at 0.5296, mean 0.5632; 0 of 1417 port registers over
   clocks: pass port_skew/func/SS/clk_reg: 0.0027407 ns (at most 0.2), u_reg_block.reg_rdata[8]$_SDFF_PP0_/CLK at 0.4271, mean 0.4299; 0 of 82 port registers over
   clocks: pass slew/func/TT: 43.393 ps (at most 60), u_ingress.g_link[2].head_q[101]$_DFFE_PP_/CLK; 0 of 43813 pins over
   clocks: pass port_skew/func/TT/clk_core: 0.019994 ns (at most 0.037035), u_ingress.g_bank[7].chroma_q[14]$_DFF_P_/CLK at 0.3956, mean 0.4156; 0 of 1417 port registers over
   clocks: pass port_skew/func/TT/clk_reg: 0.0032209 ns (at most 0.2), u_reg_block.reg_rdata[8]$_SDFF_PP0_/CLK at 0.3159, mean 0.3191; 0 of 82 port registers over
   clocks: pass port_skew/func/FF/clk_core: 0.016981 ns (at most 0.037035), u_ingress.g_bank[7].chroma_q[14]$_DFF_P_/CLK at 0.3164, mean 0.3334; 0 of 1417 port registers over
   clocks: pass port_skew/func/FF/clk_reg: 0.0035806 ns (at most 0.2), u_reg_block.wdata_pin[21]$_DFF_P_/CLK at 0.2576, mean 0.254; 0 of 82 port registers over
   clocks: pass tree/shift: 43847 clock pins
   clocks: pass port_skew/shift/SS/clk_core: 0.033562 ns (at most 0.25), u_ingress.port_data[928]$_DFF_P_/CLK at 0.5296, mean 0.5632; 0 of 1417 port registers over
   clocks: pass port_skew/shift/SS/clk_reg: 0.0027407 ns (at most 0.25), u_reg_block.reg_rdata[8]$_SDFF_PP0_/CLK at 0.4271, mean 0.4299; 0 of 82 port registers over
   clocks: pass slew/shift/TT: 43.393 ps (at most 60), u_ingress.g_link[2].head_q[101]$_DFFE_PP_/CLK; 0 of 43813 pins over
   clocks: pass port_skew/shift/TT/clk_core: 0.019994 ns (at most 0.25), u_ingress.g_bank[7].chroma_q[14]$_DFF_P_/CLK at 0.3956, mean 0.4156; 0 of 1417 port registers over
   clocks: pass port_skew/shift/TT/clk_reg: 0.0032209 ns (at most 0.25), u_reg_block.reg_rdata[8]$_SDFF_PP0_/CLK at 0.3159, mean 0.3191; 0 of 82 port registers over
   clocks: pass port_skew/shift/FF/clk_core: 0.016981 ns (at most 0.25), u_ingress.g_bank[7].chroma_q[14]$_DFF_P_/CLK at 0.3164, mean 0.3334; 0 of 1417 port registers over
   clocks: pass port_skew/shift/FF/clk_reg: 0.0035806 ns (at most 0.25), u_reg_block.wdata_pin[21]$_DFF_P_/CLK at 0.2576, mean 0.254; 0 of 82 port registers over
   constrained: pass views: 0 cells or macros on signal nets have no Liberty view
   constrained: pass input_delay/func: 0 inputs have no set_input_delay
   constrained: pass output_delay/func: 0 outputs have no set_output_delay
   constrained: pass clock/func: 0 register clock pins have no clock
   constrained: pass endpoints/func: 0 endpoints are unconstrained
   constrained: pass loops/func: 0 arcs, at which the timer cuts a loop, have no set_disable_timing
   constrained: pass generated_clocks/func: 0 generated clocks don't reach their master
   constrained: pass crossings/func: every path between clocks is timed or bounded
   constrained: pass input_delay/shift: 0 inputs have no set_input_delay
   constrained: pass output_delay/shift: 0 outputs have no set_output_delay
   constrained: pass clock/shift: 0 register clock pins have no clock
   constrained: pass endpoints/shift: 0 endpoints are unconstrained
   constrained: pass loops/shift: 0 arcs, at which the timer cuts a loop, have no set_disable_timing
   constrained: pass generated_clocks/shift: 0 generated clocks don't reach their master
   constrained: pass crossings/shift: every path between clocks is timed or bounded
   constrained: pass inputs: 0 inputs are cut in every mode (give an asynchronous one a set_max_delay)
   constrained: pass port_hold: 0 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay)
   constrained: pass held: 0 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]])
   constrained: pass registers: 0 registers are clocked in no mode
   exceptions: pass reasons: 0 of 16 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   exceptions: pass paths: 0 of 16 exceptions match no path in any mode
   exceptions: pass blanket: none
   mutants: pass all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   mutants: pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent); see OUT/mutants/mutants.csv
   coverage: pass pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
   coverage: pass lines: 97.488 % (at least 90), 3493 of 3583 covered; not rtl/ilf_alf_fixed.sv:110, rtl/ilf_alf_fixed.sv:113, rtl/ilf_alf_fixed.sv:125, rtl/ilf_alf_fixed.sv:133 and 86 more; see OUT/coverage/uncovered.txt
   coverage: pass branches: 95.536 % (at least 90), 1712 of 1792 covered; not rtl/ilf_alf_fixed.sv:110 (case), rtl/ilf_alf_fixed.sv:113 (case), rtl/ilf_alf_fixed.sv:125 (case), rtl/ilf_alf_fixed.sv:133 (case) and 76 more; see OUT/coverage/uncovered.txt
   goals: pass bench_cycles_per_block: 7.985 (at most 8)
   goals: pass bench_segment_latency: 54 (at most 57)
   goals: pass die_area_um2: 1.272e+05 (at most 1.272e+05)
   rebuilt: pass handoff/sorapiss_ilf.lef: equals build/handoff/base/sorapiss_ilf.lef
   rebuilt: pass flow/sdc/func.sdc: equals build/handoff/base/sorapiss_ilf_func.sdc
   rebuilt: pass flow/sdc/shift.sdc: equals build/handoff/base/sorapiss_ilf_shift.sdc
   rebuilt: pass handoff/base/sorapiss_ilf_SS.lib.gz: equals build/handoff/base/sorapiss_ilf_SS.lib.gz
   rebuilt: pass handoff/base/sorapiss_ilf_TT.lib.gz: equals build/handoff/base/sorapiss_ilf_TT.lib.gz
   rebuilt: pass handoff/base/sorapiss_ilf_FF.lib.gz: equals build/handoff/base/sorapiss_ilf_FF.lib.gz
   rebuilt: pass handoff/base/clock.rpt: equals build/handoff/base/clock.rpt
   rebuilt: pass handoff/base/utilization.rpt: equals build/handoff/base/utilization.rpt
   record: fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   record: pass measured: 0 recorded figures were not measured
   record: pass bench_active_end_ns: 17109, recorded as 17109 (within 342)
   record: pass bench_active_start_ns: 3113, recorded as 3113 (within 62.3)
   record: pass bench_backpressure_cycles_per_block: 8, recorded as 8 (within 0.16)
   record: pass bench_cycles: 23231, recorded as 23231 (within 465)
   record: pass bench_cycles_per_block: 7.985, recorded as 7.985 (within 0.16)
   record: pass bench_held_row_cycles_per_block: 8.002, recorded as 8.002 (within 0.16)
   record: pass bench_segment_latency: 54, recorded as 54 (within 1.08)
   record: pass bench_workload_latency: 53, recorded as 53 (within 1.06)
   record: pass cell_area_um2: 35520, recorded as 35520 (within 710)
   record: pass core_area_um2: 1.2368e+05, recorded as 1.2368e+05 (within 2.47e+03)
   record: pass die_area_um2: 1.272e+05, recorded as 1.272e+05 (within 2.54e+03)
   record: pass hold_slack_ns: 0.005751, recorded as 0.005751 (within 0.0148)
   record: pass period_ns: 0.7407, recorded as 0.7407 (within 0.0148)
   record: pass power_mw: 138.49, recorded as 138.49 (within 2.77)
   record: pass setup_slack_ns: 0.008706, recorded as 0.008706 (within 0.0148)
   record: pass synth_cells: 1.8278e+05, recorded as 1.8278e+05 (within 3.66e+03)
   record: pass wire_length_um: 2.5123e+06, recorded as 2.5123e+06 (within 5.02e+04)

Figures of the run:

.. code-block:: text

   all_levels_cells = 181732
   bench_active_end_ns = 17109.0
   bench_active_start_ns = 3113.0
   bench_backpressure_cycles_per_block = 8.0
   bench_cycles = 23231.0
   bench_cycles_per_block = 7.985
   bench_held_row_cycles_per_block = 8.002
   bench_segment_latency = 54.0
   bench_workload_latency = 53.0
   branches_percent = 95.53571428571429
   cell_area_um2 = 35520.00012
   clock_latency_ns = 0.5631793514584909
   clock_power_mw = 17.771299945910762
   clock_skew_ns = 0.312737
   clock_slew_ps = 43.393
   combinational_power_mw = 13.667138198040321
   control_mutants_percent = 85.0
   core_area_um2 = 123675.7248
   core_height_um = 203.04
   core_width_um = 609.12
   crossings = 623
   die_area_um2 = 127202.9184
   die_height_um = 207.36
   die_width_um = 613.44
   drc_stock_markers = 159129
   drc_violations = 0
   excepted_endpoints = 464
   exceptions = 16
   hold_slack_ns = 0.005751
   internal_power_mw = 51.964892261643634
   ir_drop_mv = 14.465
   ir_drop_pct = 2.0664285714285717
   leakage_power_mw = 4.698334782219199
   lines_percent = 97.488138431482
   logic_cells = 181732
   macro_area_um2 = 40729.92
   macro_power_mw = 70.65514243964574
   max_delays_ns = 11.222100000000001
   mutants_percent = 100.0
   pad_power_mw = 0.0
   period_clk_core_ns = 0.7407
   period_clk_reg_ns = 4.0
   period_ns = 0.7407
   placed_cells = 240733
   port_skew_ns = 0.03356235145849085
   power_mw = 138.49121018092248
   registers = 43813
   router_violations = 0
   rtl_simulation_s = 24.534
   sequential_power_mw = 36.39762959733217
   setup_slack_ns = 0.008706
   switching_power_mw = 21.827983193702583
   synth_cells = 182784
   timed_endpoints = 183093
   utilisation_pct = 62.03355266691754
   vias = 2669411
   wire_capacitance_FF_pf = 462.6710920968949
   wire_capacitance_SS_pf = 462.6710920968949
   wire_capacitance_TT_pf = 462.6710920968949
   wire_length_um = 2512282.405
   workload_energy_nj = 2397.2516877094777
   workload_ns = 17309.775

Revision 1, the record (without the constraint audit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sorapiss_ilf_rev1.toml -j 4 --only
bench,size,placement,slack,power,routing,parasitics --record`` on revision 1's database of the same
build, from 06:07 to 07:00 (53 minutes), after the base's release run had passed every check of the
layout. All seven pass; 17 rows of sorapiss_ilf_rev1 were added to runs/signoff.csv. The constrained
and exceptions figures are still to be recorded for revision 1, as for the base.

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   PASS  size         2 of 2 items passed, 38 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  power        4 of 4 items passed, 1866 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  parasitics   3 of 3 items passed, 2185 s
   PASS  slack        42 of 42 items passed, 2188 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  routing      5 of 5 items passed, 3189 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults
   verdict: SIGNOFF PARTIAL (release: False, signoff 1.6d)

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +9.5
     - +109.5
     - +148.0
     - +18.9
     - +11.9
     - +5.7
   * - shift
     - +3067.0
     - +3346.7
     - +3481.6
     - +18.9
     - +11.9
     - +5.7

Figures of the run:

.. code-block:: text

   bench_active_end_ns = 17109.0
   bench_active_start_ns = 3113.0
   bench_backpressure_cycles_per_block = 7.93
   bench_cycles = 23231.0
   bench_cycles_per_block = 7.985
   bench_held_row_cycles_per_block = 8.002
   bench_segment_latency = 54.0
   bench_workload_latency = 53.0
   cell_area_um2 = 35541.0828
   clock_power_mw = 17.778621203513595
   combinational_power_mw = 13.669565802160424
   core_area_um2 = 123675.7248
   core_height_um = 203.04
   core_width_um = 609.12
   die_area_um2 = 127202.9184
   die_height_um = 207.36
   die_width_um = 613.44
   hold_slack_ns = 0.005747
   internal_power_mw = 51.9840520434828
   leakage_power_mw = 4.700816971141921
   logic_cells = 184917
   macro_area_um2 = 40729.92
   macro_power_mw = 70.65514016954697
   pad_power_mw = 0.0
   period_clk_core_ns = 0.7407
   period_clk_reg_ns = 4.0
   period_ns = 0.7407
   placed_cells = 240898
   power_mw = 138.52003137477698
   registers = 43823
   router_violations = 0
   rtl_simulation_s = 35.917
   sequential_power_mw = 36.41670419956278
   setup_slack_ns = 0.009487
   switching_power_mw = 21.83516233094465
   synth_cells = 185981
   utilisation_pct = 62.050599407524146
   vias = 2673250
   wire_capacitance_FF_pf = 463.0846791447462
   wire_capacitance_SS_pf = 463.0846791447462
   wire_capacitance_TT_pf = 463.0846791447462
   wire_length_um = 2515396.034
   workload_energy_nj = 2397.7505760903305
   workload_ns = 17309.775

Revisions on route-20, checks alone
-----------------------------------

``signoff run signoff/sorapiss_ilf_revN.toml --only frozen,goals,equiv,slack -j 2`` on each
revision's routed database (commit 7779ecf), each with its own output folder:

.. code-block:: text

   revision 1
   PASS  frozen       5 of 5 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 669 s
   PASS  slack        42 of 42 items passed, 1633 s
   ERROR goals        2 of 5 items passed, 0 s
   figures: period_ns=0.7407 setup_slack_ns=0.009487 hold_slack_ns=0.005747

   revision 2
   PASS  frozen       5 of 5 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 673 s
   PASS  slack        42 of 42 items passed, 1634 s
   ERROR goals        2 of 5 items passed, 0 s
   figures: period_ns=0.7407 setup_slack_ns=0.006496 hold_slack_ns=0.006224

The two goals that pass are cells added (165 and 276, at most 300) and cells moved (29 and 72, at
most 2,407 and 2,409). The other three, the bench's cycles per block and segment latency and the die
area, are measured by checks that these runs left out, so they report no figure; they come with the
full runs, which have not been made. ``runs/signoff.csv`` still holds the record of the last full run
that wrote one (route-14).

Route-19, stopped
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran on route-19 (RTL of commit abb7bc0, flow of commit
60d8d13) from 20:32 with 4 jobs and patience 3, beside layout runs of the revisions. A first start on
route-18 had been stopped after two minutes, when placement failed on taps that the route stage had
moved, and the die was found over its locked area (``runs/closure2.rst``).

These checks had reported when the run was stopped at 22:22:

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), placement, equiv, coverage, crossings,
         grid, lvs, gatesim (24 of 24), rtl, power, macros, electrical (13 of 13), parasitics,
         corners, ir, drc, mutants
   N/A   rebuilt, frozen, antenna
   FAIL  slack        40 of 42 items passed, 3254 s
           fail hold/func/FF: -0.000695 ns (at least 0), u_band_store.row_luma[126]$_DFF_P_/QN to u_band_store.g_carry[1].u_carry.u_macro/wd_in[6]; 1 of 91226 endpoints miss, by 0.000695 ns in all
           fail hold/shift/FF: -0.000695 ns (at least 0), u_band_store.row_luma[126]$_DFF_P_/QN to u_band_store.g_carry[1].u_carry.u_macro/wd_in[6]; 1 of 91225 endpoints miss, by 0.000695 ns in all

.. list-table:: Worst slack in the sign-off's reports of route-19 (ns)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +0.0081
     - +0.1071
     - +0.1476
     - +0.0189
     - +0.0119
     - -0.0007
   * - shift
     - +3.0669
     - +3.3467
     - +3.4816
     - +0.0189
     - +0.0119
     - -0.0007

Static IR drop was 1.91% on VDD and 2.07% on VSS (3% allowed), and the DRC deck and the mutants
passed (survivors 102, 106 and 108, which the white-box checks catch).

The constraint audit, which clocks, sdc, constrained and exceptions share, ran for both modes side
by side from 21:22. At 22:16 a memory guard of ours, written to keep the run alive while other runs
shared the machine, killed the audit of ``func``: it stopped the largest process outside the run's
process group, and the sign-off starts its tools in groups of their own. The four checks
could then not pass, and the run was stopped; it wrote no verdict and no ``report.json``. The guard is
not used again. The audit itself ran about twice as fast as on route-14 (925 of 1,436 ports timed
before the exceptions in 38 minutes).

The hold miss is at a carry SRAM's write data. The route stage's clock-pin step had buffered that
SRAM's clock pin (58.0 ps of slew at TT in the flow's reading), which delays the SRAM's clock by
about 37 ps, and the hold stage and repair after it read the path at more than their 5 ps margin.
The sign-off's reading is 5.8 ps lower on this SRAM input. The hold stage now keeps 12 ps at SRAM
inputs, which added 17 delay cells (route-20, ``runs/closure2.rst``). The failing checks and the
audit's four were run again on route-20 with ``--only`` (below); the full run on route-20 is the next
one.

Route-20, failing checks again
------------------------------

``signoff run signoff/sorapiss_ilf.toml --only slack,electrical,clocks,sdc,constrained,exceptions
--out build/signoff_fix -j 4`` on route-20 (flow of commit f8d2329) from 22:23:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1619 s
   PASS  slack        42 of 42 items passed, 1622 s

.. list-table:: Worst slack in the sign-off's reports of route-20 (ns)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +0.0087
     - +0.1077
     - +0.1476
     - +0.0189
     - +0.0119
     - +0.0058
   * - shift
     - +3.0669
     - +3.3467
     - +3.4816
     - +0.0189
     - +0.0119
     - +0.0058

The constraint audit of both modes ran side by side and ended after 2 hours 14 minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 8026 s
   PASS  clocks       16 of 16 items passed, 8027 s
   PASS  constrained  19 of 19 items passed, 8027 s
   PASS  sdc          21 of 21 items passed, 8028 s
   figures: period_ns=0.7407 setup_slack_ns=0.008706 hold_slack_ns=0.005751 timed_endpoints=1.8309e+05 exceptions=16 excepted_endpoints=464 max_delays_ns=11.222
   SIGNOFF PARTIAL sorapiss_ilf (not signed off): 6 passed

The clocks check reads the port registers 33.6 ps from the mean and a worst clock-pin slew of
43.4 ps at TT, so the enable flop's slew that failed on route-14 is gone. Every check that failed or
did not report on route-19 has now passed on route-20, and the other checks ran on route-19, which
route-20 differs from by 17 delay cells. The full run on route-20 with ``--record`` is still to be
made; until it passes, the design is not signed off.


Constraint audit on route-14
----------------------------

The four checks that share the constraint audit (clocks, sdc, constrained, exceptions) were run
again on their own on route-14's layout with patience 3, while layout runs and simulations of this
round shared the machine:
``signoff run signoff/sorapiss_ilf.toml --only clocks,sdc,constrained,exceptions -j 2``.

We read the audit's own table (``timing/MODE/SS/audit.tsv``) every two minutes to see where the time
goes. The audit is one single-threaded timing session for each mode. It lists every register data
pin (85,272) and the SDC's lines in about seven minutes, and then times every port of the design
before and after the exceptions, twice each way (1,436 ports, four queries a port). That takes
about 1 hour 50 minutes a mode at 20 to 35 ports a minute on the 231,000-cell routed netlist, and
the census of port registers and timed ends that follows takes a few minutes more. The route-07
audit (about two hours) and the route-14 one that timed out (past two hours, with a full sign-off at
4 jobs and local CI beside it) did the same work. The cause is the port count times the per-query
cost of the flat routed netlist, not a loop or a fault. In this run the modes ran one after the
other:

.. list-table::
   :header-rows: 1

   * - mode
     - audit start
     - ports before the exceptions done
     - ports after done
     - end
   * - func
     - 15:00
     - 16:01
     - 17:09
     - 17:09
   * - shift
     - 17:02
     - 17:55
     - 18:47
     - 18:47

The whole run took 4 hours 12 minutes; each audit ended inside its time-out of 180 minutes. Every
item of sdc, constrained and exceptions passed. Their only failures are the pending rows, which the
command asks to remove because nothing fails under them. Clocks passed 14 of 16 items:

.. code-block:: text

   FAIL  exceptions   3 of 4 items passed, 15116 s
           fail pending/*: nothing fails under the pending row sorapiss_ilf:exceptions: remove the row
   OPEN  clocks       14 of 16 items passed, 15116 s
           fail slew/func/TT: 65.829 ps (at most 60), u_back.sao_enable$_SDFF_PP1_/CLK; 1 of 42658 pins over
           fail slew/shift/TT: 65.829 ps (at most 60), u_back.sao_enable$_SDFF_PP1_/CLK; 1 of 42658 pins over
   FAIL  constrained  19 of 20 items passed, 15116 s
           fail pending/*: nothing fails under the pending row sorapiss_ilf:constrained: remove the row
   FAIL  sdc          21 of 22 items passed, 15117 s
           fail pending/*: nothing fails under the pending row sorapiss_ilf:sdc: remove the row
   figures: timed_endpoints=1.7848e+05 exceptions=16 excepted_endpoints=464 max_delays_ns=11.222

The clock slew miss is new to us: the clocks check had not run on route-14 before. The enable flop of
the SAO gate is moved at the tree stage onto the gate's own tree net (``flow/clock_tree_done.tcl``,
root gate enables), and that pin's clock slew reads 65.8 ps at TT in the sign-off, against a limit of
60 ps. The flow's own extraction shows no register clock pin over 50 ps at the slow corner on
route-14 or on route-17, so the flow does not see it. It stays open in ``signoff/pending`` for the
new base, whose sign-off has not run. The rows of sdc, constrained and exceptions were removed.

Third run, route-14
-------------------

We ran ``make signoff SIGNOFF_ARGS=--record`` on the layout of route-14 (commit 4360730, RTL of commit
7b59889, 231,105 cells routed), in both modes at SS, TT and FF, at 4 jobs. Local CI ran beside it
for its first 40 minutes and the idle power of the routed database for ten. Timing now passes at every corner, and the run took 3 hours 22 minutes. The constraint
audit of ``func`` at SS, which clocks, sdc, constrained and exceptions share, had not finished when
its time-out of 120 minutes (patience 2) ended it, so those four checks did not run. In the route-07
run the same audit took about two hours and passed. The configuration now gives patience 3; the four
checks were not run again in this pass.

.. code-block:: text

   PASS  lock, size, design, structure, grid, placement, coverage, bench, equiv, lvs, rtl, gatesim,
         electrical, parasitics, slack (42 of 42), corners, macros, drc, mutants, crossings, power, ir,
         routing
   ERROR sdc, exceptions, constrained, clocks
           error run: openroad had not finished after 120 minutes; see timing/func/SS/audit.log
   PASS  routing
   OPEN  goals        2 of 3 items passed
           fail bench_segment_latency: 83 (at most 57)
   N/A   frozen, antenna, rebuilt, levels, faults, record (16 figures written to runs/signoff.csv)
   SIGNOFF FAIL sorapiss_ilf (not signed off): 23 passed; failed: clocks, sdc, constrained,
         exceptions; open: goals

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - slack
     - pass
     - setup +4.0 ps at SS, +121.1 ps at TT, +176.9 ps at FF in ``func``; hold +12.8 ps at SS, +8.3 ps
       at TT, +2.7 ps at FF; ``shift`` setup over 3.0 ns. The flow's routed report read +1.3 ps and
       +3.2 ps (route-14).
   * - electrical
     - pass
     - 13 of 13; the scan enable tree within its slew limit
   * - drc
     - pass
     - 153,818 markers in 15 rules that stock blocks break too, not judged (188,336 in 17 rules in
       route-07); ``runs/drc_markers.rst``
   * - ir
     - pass
     - 2.26% on VDD and 2.50% on VSS, limit 3% (1.60% and 2.04% in route-07; the M7 straps are
       0.288 um wide now, against 0.544 um)
   * - mutants, coverage
     - pass
     - 30 of 30 and 17 of 20 in control logic (survivors 102, 107 and 109, ``doc/verification.rst``);
       lines 97.5%, branches 95.5%
   * - clocks, sdc, constrained, exceptions
     - error (time-out)
     - listed in ``signoff/pending``; sdc, constrained and exceptions pass in CI's early run on the
       placed DEF
   * - goals
     - open (pending)
     - cycles a block 7.988 (at most 8.0 with two lanes) and the die area pass; segment latency 83
       against 57 (``runs/closure.rst``)

Second run, route-07
--------------------

We ran ``make signoff SIGNOFF_ARGS=--record`` on the layout of route-07 (RTL of commit 39ee54d, flow
of commit e1c91ae, 236,417 cells routed). The tree matched commit 1e1ea97, whose later commits change
only documents. The sign-off command ran every check in both modes, ``func`` and ``shift``, at SS, TT
and FF, and ended in 3 hours 9 minutes at 4 jobs. The constraint audit behind clocks, sdc,
constrained and exceptions took nearly two hours of it, and the DRC deck and the mutants ran beside
it. The run held up to 16 GB in the command itself and about 5 GB in each timing session.

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, crossings, equiv, grid, placement, lvs,
         gatesim, rtl, power, macros, electrical, parasitics, corners, drc, mutants, ir,
         exceptions, constrained, clocks, sdc, routing
   OPEN  slack        41 of 42 items passed, 3136 s
           fail setup/func/SS: -0.002354 ns (at least 0), ing2_data[52] to u_ingress.port_data[308]$_DFF_P_/D;
           5 of 88911 endpoints miss, by 0.005471 ns in all
   OPEN  goals        0 of 2 items passed
           fail bench_cycles_per_block: 8.02 (at most 4)
           fail bench_segment_latency: 87 (at most 57)
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF OPEN sorapiss_ilf (not signed off): 26 passed; open: slack, goals

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - slack
     - open (pending)
     - setup -2.4 ps at SS in ``func``, 5 of 88,911 ends, four link inputs into their port registers
       and the enable of link 7's head clock gate; hold +2.2 ps at SS, +8.7 ps at TT, +4.9 ps at FF;
       setup +92.5 ps at TT and +130.3 ps at FF; ``shift`` setup over 2.9 ns
   * - goals
     - open (pending)
     - 8.02 cycles a block against 4.0 and a segment latency of 87 cycles against 57, both from the
       workload run
   * - electrical
     - pass
     - the scan enable tree is now repaired with ``scan_en`` free (``placement_repair.rst``)
   * - clocks, sdc, constrained, exceptions
     - pass
     - 16 exceptions reach 464 ends; the resets are timed by ``set_max_delay`` alone
   * - routing
     - pass
     - the router's rules, opens and shorts on every net, with no layer above M7
   * - ir
     - pass
     - static drop 1.60% on VDD and 2.04% on VSS, against 3%
   * - power
     - pass
     - 138.7 mW on the workload at TT, 70.6 mW of it in the macros
   * - coverage, mutants
     - pass
     - 97.5% of lines and 95.5% of branches; 30 of 30 mutants and 17 of 20 in control logic (survivors
       102, 107 and 109, ``doc/verification.rst``)
   * - drc, lvs
     - pass
     - the deck ran on 261 of 1,302 windows, with 188,336 markers in 17 rules that stock blocks break
       too, not judged; ASAP7 has no LVS deck, so the GDS's wires were traced to the cells' pins
   * - rtl
     - pass
     - 755 of 132,884 compare points rest on 20,000 random cycles
   * - faults
     - N/A
     - no project fault is listed, so this check judged nothing
   * - record
     - N/A
     - the run wrote its 18 main figures to ``runs/signoff.csv`` (written by the sign-off command, not
       by hand); later runs are compared against it

The project's own checks in the same ``make signoff`` passed on the same build: floorplan and scan
targets, supply pins, the four-state reset check, idle power (15.7 against 136.8 mW, 0.115), SLVT
share (7.17% of 236,992 cells), the scan shift through all 40 chains of the routed netlist, and the
equivalence of the routed netlist and the RTL.

The routing check runs the router's rule check again on strips of the die read back from the DEF, at
two tile sizes. Its strips showed up to about a hundred markers each (end-of-line keep-out, metal spacing,
corner spacing and minimum width, mostly on M3 and M4), and the check passed. We have not traced how
it judges those markers, and the flow's own rule check after routing reports none.

Violation classes for closure
-----------------------------

- link input setup at SS, four ends up to 2.4 ps, against hold at FF of +4.9 ps on the same class of
  path; the port registers sit 23.5 ps from the mean arrival and away from their pins
- one clock gate enable at SS (-1.3 ps), link 7's head gate in the ingress
- hold at the fast corner in the flow's own routed report (-2.3 ps), where the sign-off reads +4.9 ps
- the tree stage's repair stops at -42.6 ps, since the miss is over 4% of the period, and global
  routing reads -61.7 ps; detailed routing and its repair make it up
- cell count 2.2 times the planned 82,000
- throughput and segment latency goals

First run, route-05
-------------------

We ran ``make signoff`` once on the layout of route-05 (RTL of commit 39ee54d, 234,944 cells routed,
GDS of the flow's fill stage), with ``signoff run signoff/sorapiss_ilf.toml -j 4`` and both modes,
``func`` and ``shift``, at SS, TT and FF. The run fitted in memory: the command itself held about
18 GB and the timing sessions about 5 GB each, with at least 10 GB of the machine's 47 GB left
throughout. It ran for nearly three hours before it was stopped, and the DRC deck and the mutants
took about two of them.

An earlier run on route-03 was stopped after an hour, because the RTL and bench in the work tree were
changed while it ran, so its rtl and bench checks did not judge the layout's own sources. Its
timing is quoted in ``detailed_route.rst`` only as the sign-off's view of that layout.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - lock, size, design, structure, bench, coverage
     - pass
     - 126 constant outputs and the unread inputs listed with reasons
   * - grid, placement, macros, parasitics, corners
     - pass
     -
   * - equiv, rtl
     - pass
     - rtl: 290 of 132,884 compare points rest on 20,000 random cycles; ``grad_negative`` is listed
       as retimed
   * - gatesim
     - pass
     - 24 of 24 items
   * - power, ir
     - pass
     - static drop 2.09% on VDD and 1.96% on VSS, against 3%
   * - lvs
     - pass
     - ASAP7 has no LVS deck; the GDS's metal and vias were traced to the cells' pins
   * - drc
     - pass
     - 261 of 1,302 windows; 186,276 markers in 17 rules that stock blocks break too, not judged
   * - mutants
     - pass
     - survivors as in ``doc/verification.rst``
   * - crossings
     - fail, mended
     - the echo of the core reset state into ``clk_core`` was unlisted, and the synchronous clears of
       the handshake synchronizers were not under ``gated_by``; both are listed now, and a run of
       ``--only crossings`` on the same layout passes
   * - electrical
     - fail (pending)
     - 95 pins over the 0.32 ns slew limit at SS in both modes, worst 0.478 ns, all on the scan
       enable tree of the ingress and band store
   * - slack
     - fail (pending)
     - setup -2.2 ps at SS, 6 of 88,911 ends, -8.3 ps in all, every one a link input into its port
       register; hold +12.9 ps at SS and +2.6 ps at FF; setup +152.9 ps at FF
   * - antenna
     - N/A
     - the kit has no antenna rules

The scan enable slews are not seen by the flow's own routed report, which finds no slew violation, so
the enable tree was never repaired against the sign-off's parasitics. The link input paths miss by
at most 2.2 ps; they run from the pins on the west edge to the port registers, whose clock arrives
30 ps from the mean.

The clocks, sdc, constrained, exceptions, routing, goals, faults and record checks had not reported
after the constraint audit at SS had run for over an hour in each mode, and the run was stopped
there. They are not counted as passed. The goals check is expected to fail on the two pending
throughput and latency figures, which stand in ``signoff/pending``.

Violation classes at route-05
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- scan enable tree slew at SS (95 pins, up to 0.158 ns over)
- link input setup at SS (6 ends, up to 2.2 ps)
- placement timing, which moves by about 100 ps from one netlist to the next and is only closed by
  the repairs of the tree and routing stages
- port registers at 30.1 ps from the mean arrival, at the edge of the window
- cell count (180,232 synthesized, 2.2 times the plan) and the throughput and latency goals

A later run of only the eight unreported checks on route-05 was stopped after 100 minutes, in the
after-census of its constraint audit, to free memory for the run on route-07, and so reported nothing.
