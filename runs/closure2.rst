Closure of the new base
=======================

The base changed twice after route-14: the filter lanes' root gate was split from a new pass-through
gate (commit 8eebb82), and the back half was rebuilt to stream at one beat a cycle (commit abb7bc0,
``runs/closure.rst``). These runs take the new RTL from synthesis towards GDS on the frozen outline.
The figures are the flow's own stage reports, at the slow corner for setup and the fast one for
hold, with 5% OCV, uncertainty, scan flops and clock gates.

SRAM clock leads
----------------

Route-14's SRAM clocks led the register mean by 30.2 to 156.6 ps. The stage report now lists them by
group. On route-14's routed database they were:

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - lead, ps
     - wanted
   * - luma bands
     - 10
     - 38.5 to 72.5
     - 50 planned, for the macros' input hold
   * - chroma bands
     - 10
     - 45.9 to 65.8
     - 50 planned
   * - carry
     - 2
     - 42.6 to 78.9
     - 50 planned
   * - SAO and ALF parameters
     - 2
     - 59.0 to 80.2
     - 50 planned
   * - SAO output
     - 8
     - 30.2 to 156.6
     - 50 planned. The tree's result: set 0 took taps far up the tree (145 to 157 ps)
   * - coefficients
     - 2
     - 81.0 to 86.6
     - wanted. The read must reach the coefficient registers of every lane within the cycle

The tree stage picked the taps against a register mean that the layout tool computed by a command of
its own, and that mean lay about 50 ps before the mean of the register clock pins that the port
budgets use. The stage now takes the mean of the register clock pins itself (``flow/clock_taps.tcl``)
and gives the coefficient copies a lead of 80 ps and the other macros 50 ps.

A second tap of every data macro more than 20 ps off its lead, after the first global route, was
tried on route-14's placement (not kept). On the first global route the leads read -17 to +29 ps for
17 macros, which were tapped again; after the stage's own global route the leads spread from -73.2
to 67.0 ps (one pass) and -80.5 to 70.5 ps (two passes, each with a global route between). Each
reroute moves the tree nets' arrivals by tens of picoseconds, so a tap chosen on one route does not
hold on the next. Without the second tap, on the same placement, the leads came to -16.3 to 61.1 ps
at global route, against 30.9 to 167.3 ps in route-14.

The coefficient copies led by 54.6 to 57.6 ps in route-15 and the other macros by 11.5 to 91.7 ps
(luma 20.3 to 91.7, chroma 30.6 to 63.9, carry 25.5 to 58.4, parameters 22.8 to 51.9, SAO output
11.5 to 61.5). The spread fell from 126 to 80 ps, but the coefficient copies lead by less than the
80 ps asked, and one luma macro by 91.7 ps. Trimming those needs a tap chosen on routed lengths that
stays put, which the runs above did not find.

Gate split (commit 8eebb82)
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
   * - place-26
     - commit 7c18d4d
     - -63.4
     - -0.46
     - +21.0
     - not routed
   * - cts-18
     - commit 7c18d4d
     - +0.6
     - 0
     - +6.9
     - not routed
   * - grt-29
     - commit 7c18d4d
     - -89.6
     - -20.84
     - -0.5
     - 7
   * - grt-30
     - route-14's (commit a8997d7)
     - -153.6
     - -15.57
     - +0.6
     - 6

Placement repeats exactly for the same netlist (route-14's RTL gave -27.7 ps again with the new
flow), so -63.4 ps is the new netlist's. The tree stage closed (+0.6 ps), and the global route lost
90 ps. Every unit's registers arrived 125 to 165 ps later at grt-29 than in route-14's global route,
with spreads inside each unit as before, so the whole tree slowed and not one branch. The first
global route read 4,473 overflowing track crossings after the design repair against 474 in route-14,
the setup repair met a miss over 4% of the period and stopped short (2,843 failing ends, 776 left),
and the hold repair then added 12,349 buffers against 3,346. The worst ends are the luma lanes' adder
trees (s5_partial to s6_offset, 773 ps of logic) and the classifier, where the repair lacked the
margin. Route-14's flow on the same netlist (grt-30) did worse, so the cause is in the netlist and not
in the changed tree stage. Clock nets above the leaves kept on M4 to M7 (grt-31) gave the same
figures to the tenth of a picosecond, and a run with the layout tool's effort raised through its
environment gave them too; neither setting was seen to act, and neither was kept.

Back half at one beat a cycle (commit abb7bc0)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ns
     - hold ps
     - other
   * - place-27
     - -60.2
     - -0.06
     - +20.9
     - one failing end, SLVT 6.3%
   * - cts-20
     - -13.3
     - -0.24
     - +0.8
     - port registers 42.3 ps from the mean
   * - grt-33
     - -10.9
     - -0.16
     - +2.6
     - 13 congested gcells after the last reroute, most along the north link strips
   * - route-15
     - -7.1
     - -0.03
     - +6.0
     - 0 router violations, port registers 53.5 ps from the mean, 238,524 cells

The global route came within the 15 ps floor, and its 13 congested gcells (one to three tracks
over) lay along the links' port strips at the north edge, so detailed routing was started with them
listed; it ended with no router violation. The hold stage found no end under 5 ps.

Routing left nine link inputs failing, all into port registers:

.. code-block:: text

   ing1_data[112] -> u_ingress.port_data[240]   -7.1
   ing6_valid     -> u_ingress.port_valid[6]    -5.2
   ing3_data[118] -> u_ingress.port_data[502]   -5.0
   ing1_data[71]  -> u_ingress.port_data[199]   -3.7

The worst path carries three hold buffers (255 ps) ahead of its port register, whose clock comes
through two leaf buffers in series and arrives late. The port registers of the links lie 53.5 ps from
the register mean (u_ingress.port_valid[0]), against 23.1 ps in route-14 and the 30 ps allowed, so
hold at the fast corner and setup at the slow one cannot both be met on those inputs. The tree gave
the north strips a deeper branch than in route-14. This is the class to close next, at the tree
stage, together with the SRAM leads above. The layout has not been through the sign-off.

Power with the split gate
-------------------------

``make idle-power`` on route-15's routed database (the same bench windows and script as route-14's
figure):

.. code-block:: text

   check_idle_power: idle     14.646 mW standard cells,   4.383 mW macros (not counted), 43368 of 43733 registers annotated
   check_idle_power: burst   129.177 mW standard cells,  15.359 mW macros (not counted), 43368 of 43733 registers annotated
   check_idle_power: idle / burst 0.113, at most 0.15: PASS

Idle is 11.3% of full load, against 11.5% in route-14 (15.2 of 132.4 mW). In the base both gates
carry the same busy term, so the split itself saves nothing yet; the saving comes with revision 2's
term on the filter lanes' gate, which clocks 4,960 of the back half's flops.

Registers kept for the arbitration revision
-------------------------------------------

The ECO stage, tried with revision 1 on route-14, had to add 1,084 cells against the 300 allowed. The
floorplan step's removal of dead logic had taken out the 80 ``u_scheduler.contributors`` registers
and their logic (250 cells in route-14, 251 in route-15), because only the revision reads them,
although the RTL marks them to be kept and synthesis keeps them. ``flow/keep_registers.tcl`` now marks
them before that removal (``PRE_FLOORPLAN_TCL``), and the scan swap releases them, so the floorplan
removes no cell. The same RTL then gave:

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ns
     - hold ps
     - other
   * - place-28
     - +30.1
     - 0
     - +21.5
     - SLVT 6.5%
   * - cts-21
     - -11.3
     - -0.14
     - +1.5
     - port registers 45.0 ps from the mean
   * - grt-34
     - -50.6
     - -0.24
     - +9.4
     - 1 congested gcell, port registers 20.7 ps from the mean
   * - route-16
     - -11.1
     - -0.16
     - +5.3
     - 0 router violations, port registers 16.6 ps from the mean, 239,207 cells

The 251 cells moved placement by 90 ps, which shows again how far placement moves from one netlist
to the next. The port registers now lie within the 30 ps window, but the link inputs still fail:

.. code-block:: text

   ing6_data[84] -> u_ingress.port_data[852]   -11.1
   ing4_data[59] -> u_ingress.port_data[571]   -10.0
   ing5_data[105] -> u_ingress.port_data[745]   -9.4

The worst carries two hold buffers (208 ps at SS) between the pin and its register. Hold at the fast
corner asks for them, and a buffer that gives a picosecond of hold at FF costs about two of setup at
SS, so a capture clock later than the mean costs setup twice over. A port register clocked a little
earlier than the mean, still inside the 30 ps window, would gain setup on these inputs. That is the
next change, at the tree stage. Route-16 is the new base's layout for the ECO stage and the records
below.

On route-16 the idle window read 14.783 mW and the busy one 132.885 mW (11.1%), and the SRAM clocks
led the register mean by 28.5 to 61.7 ps (luma), 33.4 to 73.1 (chroma), 49.4 to 56.8 (carry), 38.6
to 58.7 (parameters), -1.2 to 99.5 (SAO output) and 98.5 to 106.7 ps (coefficients, against the 80
ps asked). The routed netlists of placement, the tree and routing were each proved equivalent to
the RTL (``make equiv EQUIV_STAGE=3_place``, ``4_cts``, ``5_route``), and the final layout has 14.5%
SLVT cells of 239,782 (``make check-cells``).

Revision 1 on route-16
----------------------

``make eco REV=1`` started from route-16 and ended in under four minutes with 0 router violations,
setup +0.5 ps and hold +5.3 ps in the routed stage report, and the scan shift through all 40 chains.
It added 523 cells (407 from the patch) against the 300 allowed, and moved 498 of the 2,398 allowed
(``doc/eco.rst``). Its repair on the extracted layout also mended the base's link inputs, which
showed that the base's -11.1 ps was within reach of the same repair run as a stage of its own on the
routed base (route-17 below).

Repair stage on the routed base (route-17)
------------------------------------------

``make route`` now runs, after the hold stage, the same repair on the extracted layout as the ECO
stage (``tools/eco_repair.tcl``): the constraints are read after extraction, so the port delays count
from the extracted mean as in the stage report and the sign-off, and the clock cells are locked. On
route-16's database it resized 59 cells and added two hold buffers:

.. code-block:: text

   [INFO FLW-0960] 2236 clock cells locked
       final |       0 |      59 |        0 |      0 |     0 |    -0.0% |    0.373 |        0.0 |      0 | u_ingress.port_data\[982\]$_DFF_P_/D
   route: cells 239209 area 35472 um2 wns 0.5 ps tns 0.0 ps hold 5.3 ps skew 457.6 ps
   0 router violations

.. list-table::
   :header-rows: 1

   * - figure
     - route-16
     - route-17
   * - setup at SS
     - -11.1 ps, TNS -0.16 ns
     - +0.5 ps, TNS 0
   * - hold at FF
     - +5.3 ps
     - +5.3 ps
   * - port registers from the mean
     - 16.6 ps
     - 16.6 ps
   * - router violations
     - 0
     - 0

Route-17 meets timing in the flow's own routed report. The sign-off has not been run on it, and its
slack check read route-14 2.7 ps different from the flow's report at the fast corner, so the margin
at the sign-off is not known. On route-17 the final layout has 14.53% SLVT cells of 239,784, the
idle window reads 14.780 mW against 132.882 mW busy (11.1%), and the routed netlist was proved
equivalent to the RTL. Revision 1's ECO on route-17 added 519 cells and moved 21, with setup +0.6 ps
and hold +5.3 ps after it (``doc/eco.rst``).

Clock-pin slew after routing (route-18)
---------------------------------------

The constraint checks on route-14 failed the kit's clock-pin slew of 60 ps at TT on one pin, the SAO
gate's enable flop. The flow moves the enable flop of each root gate onto the gate's own tree net at
the tree stage (``flow/clock_tree_done.tcl``), so that the enable launches as early as the gate is
clocked, and the flop stays where placement put it, beside the logic that feeds it. We now read the
clock-pin slew of every register and SRAM at TT on the routed database after extraction
(``flow/clock_pin_slew.tcl``, ``make clock-pin-slew``). On route-17 one pin was over:

.. code-block:: text

   clock_pin_slew: 98.5 ps u_back.lane_enable$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_R)
   clock_pin_slew: 50.2 ps u_back.u_banks.g_set\[0\].g_bank\[2\].u_bank.u_macro/clk (fakeram_256x128)
   clock_pin_slew: 43847 register and SRAM clock pins at TT, 1 over 60 ps, worst 98.5 ps on u_back.lane_enable$_SDFF_PP1_/CLK

The lanes' gate enable flop hangs about 150 um from its leaf buffer on ``clknet_leaf_1_clk_core``,
which also drives the gate and one tree buffer. The same script read route-14's SAO enable flop at
63.4 ps where the sign-off read 65.8 ps, so our extraction reads about 2.4 ps low here.

``make route`` now runs a step after detailed routing (``flow/clock_pin_repair.tcl``) that gives each
register or SRAM clock pin over 55 ps at TT a BUFx4 of its own at the pin, fed from the same net, and
reroutes the two nets; the rest of the tree stays as it is. The hold stage and the repair on the
extracted layout follow as before, and the route target fails if any pin is left over 60 ps. Run on
route-17's global route, the step buffered one pin:

.. code-block:: text

   [INFO FLW-0990] 1 register and SRAM clock pins over 55.0 ps at the typical corner
   [INFO FLW-0991] u_back.lane_enable$_SDFF_PP1_/CLK: 98.5 ps, buffer _00000000000824b7_p_Instance on clknet_leaf_1_clk_core
   route: cells 239210 area 35472 um2 wns 0.5 ps tns 0.0 ps hold 5.3 ps skew 457.6 ps
   clock_pin_slew: 43847 register and SRAM clock pins at TT, 0 over 60 ps, worst 50.2 ps on u_back.u_banks.g_set\[0\].g_bank\[2\].u_bank.u_macro/clk

.. list-table::
   :header-rows: 1

   * - figure
     - route-17
     - route-18
   * - worst register or SRAM clock-pin slew at TT
     - 98.5 ps (lanes' gate enable flop)
     - 50.2 ps (an SAO-output SRAM)
   * - setup at SS
     - +0.5 ps
     - +0.5 ps
   * - hold at FF
     - +5.3 ps
     - +5.3 ps
   * - router violations
     - 0
     - 0

The clock gates' own clock pins read up to 90.9 ps on route-18 (the SAO-output banks' gates, which
sit on their SRAM taps). The sign-off's clock-slew item did not list them on route-14, where they
read up to 76.9 ps, so they are reported by the script but not held to the 60 ps.

Outline and taps (route-19)
---------------------------

Two faults showed in the first minutes of the sign-off on route-18, and the run was stopped:

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 130 s
           fail taps: 124.69 um (at most 30), from u_ingress.port_data[284]$_DFF_P_ at (150.66, 204.66) to a tap; 3684 cells are too far

- Taps. The floorplan leaves the tap cells locked. The hold stage and the new clock-pin step lock
  every placed cell around their legalization and then freed every locked cell, taps included, so
  the repair after them moved taps out of their rows (``TAP_TAPCELL_ROW_750_13328`` from y = 204.66 to
  204.12 um). Since route-16 the hold stage had done this whenever it added a delay cell. Each step
  now frees only the cells that it locked (also in the ECO's patch and sizing steps), and the final
  DEF of route-19 has every tap FIXED where the floorplan put it.
- Outline. ``flow/floorplan.py`` sized the core from each netlist's area at 55%. The outline was to
  stay as frozen at the first RTL freeze, and the locked goal holds the die at 127,204 um2 at most,
  but the new RTL's 27,472 um2 of cells made the core 615.60 by 205.20 um and the die 129,886 um2
  from place-28 on. The check of the floorplan compares the DEF with the plan, so it did not see it.
  The outline is now fixed at the frozen core of 609.12 by 203.04 um, where the new netlist starts
  at 55.1%.

The whole flow ran again from the floorplan in 13 minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - place-28 to route-18 (core 615.60 x 205.20 um)
     - place-29 to route-19 (core 609.12 x 203.04 um)
   * - setup at placement
     - +30.1 ps
     - -27.9 ps, TNS -0.36 ns
   * - setup after the tree (estimates)
     - -11.3 ps
     - -0.8 ps
   * - setup at global route
     - -50.6 ps, TNS -0.24 ns
     - -4.0 ps, TNS -0.01 ns
   * - routed: setup at SS, hold at FF
     - +0.5 ps, +5.3 ps
     - +0.4 ps, +5.1 ps
   * - routed cells, utilization
     - 239,210, 61%
     - 240,142, 62%
   * - SLVT share of the final cells
     - 14.5%
     - 8.0% of 240,717
   * - port registers from the mean
     - 16.6 ps
     - 33.3 ps (u_ingress.port_data[928])
   * - worst register or SRAM clock-pin slew at TT
     - 50.2 ps
     - 54.7 ps (a luma SRAM; the clock-pin step buffered a carry SRAM at 58.0 ps)
   * - router violations
     - 0
     - 0

The global route now reads -4.0 ps, inside the 15 ps floor at which CI starts detailed routing, so
CI routes the layout again. The port registers sit 33.3 ps from the mean, inside 5% of the period
(37.0 ps) but over 30 ps.

Hold at SRAM inputs (route-20)
------------------------------

The sign-off read route-19's write data into the carry SRAM ``g_carry[1]`` at -0.7 ps of hold at FF,
where the flow's reports read more than their 5 ps margin (``runs/signoff.rst``). The clock-pin step
had given that SRAM's clock pin a buffer of its own (58.0 ps of slew at TT), which delays its clock by
about 37 ps. The hold stage after routing now keeps 12 ps at SRAM inputs and 5 ps at registers
(``flow/hold_eco.tcl``). Route-20 is route-19's stage with that change: the same detailed routing,
then 17 delay cells before SRAM inputs.

.. code-block:: text

   [INFO FLW-0981] 17 ends under 5.0 ps of hold at the fast corner (12.0 ps at SRAM inputs), 17 to mend
   route: cells 240158 area 35495 um2 wns 0.4 ps tns 0.0 ps hold 5.1 ps skew 340.9 ps
   clock_pin_slew: 43847 register and SRAM clock pins at TT, 0 over 60 ps, worst 54.7 ps on u_band_store.g_luma\[0\].u_luma.u_macro/clk

The sign-off's slack check on route-20 passes every item (setup +8.7 ps at SS, hold +5.8 ps at FF),
and the SLVT share of the final layout is 7.96% of 240,733 cells.
