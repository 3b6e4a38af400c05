Full sign-off
=============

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
