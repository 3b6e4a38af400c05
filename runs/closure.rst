Closure of the base revision
============================

The full sign-off of route-07 left slack (-2.4 ps at SS on four link inputs and one clock gate
enable) and two goals open, with a flow that converged only in its last repair: -42.6 ps after the
tree, -61.7 ps at global route and +2.1 ps after routing. These runs take each class in turn. The
figures are the flow's own stage reports (slow corner for setup, fast for hold, 5% OCV, uncertainty,
scan flops and clock gates). The sign-off of the result is in ``runs/signoff.rst``.

Segment latency and throughput
------------------------------

The workload's segment (the first of each burst, in slot 0) was traced stage by stage in the RTL.
The table of 39 cycles had left out that SAO and the row stream take two cycles a band row, and that
a block spends 16 cycles in its lane; the first W beat of a middle horizontal segment is a chroma
group pair. Two real stalls were found and removed (commit 7b59889): chroma carry rows now ride on
luma carry beats (14 beats to 9 for a horizontal segment), and a SAO-output row that loses its bank
to a lane read makes that column skip its next read. The latency went from 87 to 83 cycles, and 69
in every bank of the directed phase of ``+test=horiz``. The specification's table is now the traced
count.

A second attempt, on the bench only and not merged, ran the row stream at one beat in two cycles
from the first beat and reordered the carry pairs, for 75 cycles (63 in every bank), 448 more cells
and 266 more flops. Its trace bounds what this structure can reach: 15 cycles from the last band
word to the descriptor, 12 for the first chroma rows at SAO's rate and 22 through the lanes, group
assembly, the output queue and the egress come to 49 before any carry row is counted. Meeting 57
with margin needs SAO at one beat a cycle with a second chroma read port, or a stream that starts
before the segment is complete. The goal stays open in ``signoff/pending``.

Throughput had no bubble to remove: both luma lanes filter a sample in every cycle from the first
block of each burst to its last, across every segment join (7 causes counted, 0 cycles each). The
first-to-last span counted the pipeline's drain after the last sample, 17 to 19 cycles, which the
latency figure already covers. The workload now counts from the last luma W beat of each burst's
first segment to its last luma W beat, over the blocks of its later segments, and prints 7.988
cycles a block; the old span gives 8.020 and is still printed. With the lower tile row held back
by 1,500 cycles the rate is 8.001, and with AXI back-pressure (AW ready 70%, W ready 50%) 8.000.

The third attempt changed the back half's architecture (``doc/microarchitecture.rst``, Stream, SAO
and first write). The row stream and SAO now take a beat a cycle, with the chroma bands spread over
the chroma macros by side pair, a skid entry behind the beat register and SAO's sample units doubled.
The first horizontal chroma group leaves alone at the head of a burst, a chroma group may bypass an
empty output queue, the SAO and egress gates open from issue, the chroma coefficients load in order
of use and a side is marked complete from the pop of its last word. The traced count is in the
specification's latency table.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``segment_latency`` (``horiz``, worst kind and slot)
     - 69 (segment 0 only)
     - 54
   * - ``workload_latency`` (was ``segment_latency`` of the workload)
     - 83
     - 53
   * - ``cycles_per_block``
     - 7.988
     - 7.985
   * - ``held_row_cycles_per_block``
     - 8.001
     - 8.002
   * - ``backpressure_cycles_per_block``
     - 8.000
     - 8.000
   * - synthesized cells (registers)
     - 179,286 (42,743)
     - 182,818 (43,813)

.. code-block:: text

   INFO segment latency of vertical, first of its strip: 53 to 53 cycles over 10 slots
   INFO segment latency of horizontal, first of its strip: 53 to 53 cycles over 10 slots
   INFO segment latency of horizontal, middle, with carry: 52 to 52 cycles over 9 slots
   INFO segment latency of vertical, last of its strip, with carry from across a tile corner: 54 to 54 cycles over 9 slots
   INFO segment latency of horizontal, last of its strip, with carry: 52 to 52 cycles over 1 slots
   INFO segment latency of vertical, middle, with carry: 54 to 54 cycles over 10 slots
   FIGURE segment_latency 54

The ``horiz`` run now fails above 57 (``+latency_limit=57``). The cases do not reach every slot for
every kind: the last horizontal segment of the workload is its last segment, so no younger segment
can hold a slot below it, and two other kinds lack younger segments on free links for slot 9. Those
slots are listed as INFO lines. A seventh kind, segment 6 (a middle horizontal segment at a tile
corner), gave 52 cycles in slots 0 to 6 like segment 4 and was dropped from the run to keep the
bench of revision 1 near its 40 s (43 s with it). A first try that held every SAO-output read while SAO offered a
row kept the latency at 53 but put the back-pressure rate at 8.010, because reads of the set that the
lanes filter waited behind the next segment's rows. The hold now applies to the set that SAO writes.
Without it, one-entry write queues lost two cycles to each pair of classifier reads at the head of a
segment (58 in the workload).

The changed units add about 6,300 cells: SAO's second half of sample units (2,936), the beat queue
and the second chroma read path of the band store (2,445), the output queue's bypass and first-group
flag (687) and the egress's single flag and idle flop (115). Units that did not change came out about
2,800 cells smaller in the same synthesis, and a synthesis one step earlier gave 186,605, so the
total moves by some thousands with the synthesis' own choices. Its estimate misses the clock by
21 ps on the egress's W port path, whose logic did not change (2 ps before). Timed without wires
on the synthesized netlists, the worst endpoints of the changed units are:

.. list-table::
   :header-rows: 1

   * - unit
     - worst endpoint
     - slack before (ps)
     - slack after (ps)
   * - SAO
     - ``stage_luma_offset``, from the step parameters through a sample unit and the stage enable
     - +30.3
     - -43.3
   * - output queue
     - ``blk_data``, through the pick and the bypass select
     - +47.9
     - +23.2
   * - egress
     - ``left_data`` of the job
     - -40.1
     - -29.4
   * - whole design
     - a luma lane before, a luma lane after
     - -110.2
     - -47.9

A first bypass took its select from the group count and put the output queue at -113.3 ps; the select
is now a flop of its own. The stage register of SAO now loads only on a step, because a row must wait
there while the output register is held, and that enable is what the SAO path gains. The band store,
ingress and scheduler have no endpoint among the 3,000 worst. The layout was not rebuilt.

Link inputs
-----------

In route-07 the port registers of a link stood anywhere from 11 to 308 um along the die, up to 150 um
from their pins. The worst path of the sign-off shows the cost: 100 ps of wire and buffer from the pin
to ``u_ingress.port_data[308]``, then an 82 ps hold buffer, against a capture clock 86 ps ahead of
the reference register.

.. code-block:: text

   0.3700    1.0047 ^ input external delay
   0.0520    1.0567 ^ ing2_data[52] (in)
   0.0999    1.1566 ^ rebuffer19833/Y (BUFx4_ASAP7_75t_R)
   0.0821    1.2386 ^ hold48655/Y (BUFx4_ASAP7_75t_R)
                    -0.0024   slack (VIOLATED)

``flow/port_regions.tcl`` now finds every register that a link's pins reach (through buffers and
inverters) and fences it in a strip along the link's own pin segment, sized for 40% of its rows
(2.7 um deep). The AXI slices' port registers get a strip along the east edge. The pins then follow
the registers. place-21 came out at +18.8 ps against -14.3 ps for place-20. Without the AXI strip
(place-25) the placement fell to -107.1 ps and -10.2 ns, on paths all over the lanes and the
crossbar, so the strip stays and the run was stopped.

With the registers at their pins a second cause showed. The hold buffers on the port inputs were put
in at the tree stage, where the port registers read up to 120 ps from the mean, and after routing
they held data 50 ps longer than the fast corner asked (route-09: seven BUFx2 on ``ing3_data[9]``,
210 ps at SS, hold +53.9 ps at FF, setup -13.5 ps, TNS -1.9 ns). The routed repair hook now takes the
hold buffers off the port inputs (5,666 in route-10, 6,239 in route-11) and lets the repair put back
what the extracted layout needs.

The repair times the port paths from the register that stood at the mean when the tree was built,
while the report and the sign-off read the constraints after extraction. In route-11 the repair
ended at +5.1 ps of hold in its own view and the report read -11.4 ps on ten link inputs. Two tries
inside the repair did not converge and were stopped: a hold margin of 20 ps (route-12) and reading
the constraints again on extracted wires (route-13). In both, each round was undone, with setup
between -1 and -107 ps. ``flow/hold_eco.tcl`` is now a scripted stage on the routed database. It times the
layout as the report does, and puts the smallest delay cell that covers the miss (BUFx2, HB1xp67 or
HB2xp67) before each D pin within 5 ps of hold at the fast corner, where the slow corner's setup
slack leaves room. The other cells are locked, the fillers are laid again, and only the touched nets
are routed. In route-14 it added 1,012 cells in 40 seconds, with no router violation.

Clock gate enables
------------------

The link head gates' enable carried the pop from the crossbar, through 13 levels, into a gate clocked
257 ps ahead of the launching register (-1.3 ps in the sign-off, -33.7 ps at global route in
grt-22). The head register now has its gate open whenever a word waits, which depends only on flops,
and the pop selects at the flops. This costs one mux a bit, about 1,000 cells, and no flop. At global
route in grt-22 these gates had enable slack under 20 ps:

.. list-table::
   :header-rows: 1

   * - gate
     - enable slack ps (grt-22)
     - after
   * - link head gates (links 0, 3, 4, 5, 6, 7)
     - -33.7 to +10.2
     - enable from flops only
   * - chroma SRAM gates 9 and 4, SAO-output bank set 0 bank 3
     - -14.2 to +0.7
     - unchanged, enable is the wrapper's ``ce_in``
   * - FIFO entry gates (links 2 and 5), dest gate 0, group gate 2
     - +5.5 to +18.8
     - unchanged

The SRAM, entry, destination and group gates were not changed. Their enables come from registers
through short logic, and their slack after the routed repair is in the sign-off's report.

Stage-to-stage loss
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - tree
     - global route
     - routed
   * - route-07 (before)
     - -14.3
     - -42.6
     - -61.7
     - +2.1
   * - route-14
     - -27.7
     - -83.5
     - +0.2
     - +1.3

The global route now lands within 2 ps of the routed figure, and the CI floor before detailed
routing moved from -74 ps to -15 ps. The tree stage still reads far worse (-83.5 ps, TNS -5.0 ns) on
its own estimates. There the port registers read 108 to 120 ps from the mean, against 23 ps routed,
and the clock tree skew reads 468 ps against 364 ps routed. We did not find the cause of that
difference in this pass. The stage's figure stays listed in ``signoff/pending``.

Stage report against sign-off
-----------------------------

The routed report read the SPEF once with both corners loaded, which left the fast corner's hold a
few picoseconds off. It now reads it once for each corner, after the constraints, so the port delays
count from the extracted mean as the sign-off counts them. The hold stage repairs to +5 ps in that
view. The routed repair inside the router's hook still repairs in its own view (port delays from the
tree stage's reference register), which read up to 16 ps more hold than the report on the link
inputs in route-11.

Layout
------

The south-east corner stays nearly empty (``runs/route.png``). The AXI pins span 23.7 to 183.7 um of
the east edge, and the egress and its slices sit beside them. The lanes stay within reach of the
coefficient column, whose read must reach 480 flop inputs in one cycle, and no unit's data flow leads
into the corner. The egress now spreads from about 70 to 200 um up the east side.

The SRAM clocks lead the register mean by 30.2 to 156.6 ps after routing (planned 50). At the tree
stage the pre-SAO and coefficient macros lead by 27 to 60 ps. The SAO-output banks spread from
-35 to +76 ps, since the tap search finds few ungated tree nets near that wall, and the tree's
estimate and the extracted tree differ by about 90 ps in mean arrival. A search over 80 um (cts-16)
in place of 40 um narrowed the routed spread from 11.9 to 171.7 ps to 30.2 to 156.6 ps. This stays
open.

Design-rule markers
-------------------

See ``runs/drc_markers.rst``. The M7 straps went from 0.544 to 0.288 um, which removes the V6.M7
markers of the grid (about 25,000) and 43% of the V7.M8 ones. The rest of the deck's markers are in
rules that the sign-off lists for a stock ASAP7 block, and most lie in the power grid's via stacks
and in the kit's own cells. The sign-off of route-14 counted 153,818 markers in 15 such rules, against
188,336 in 17 in route-07. The narrower straps raised the static IR drop from 1.60% to 2.26% on VDD and
from 2.04% to 2.50% on VSS, under the 3% limit.

Not checked in this pass
------------------------

- Gate enable slack after the routed repair, gate by gate. The sign-off's slack passes at every
  corner, so none is negative, but the margin of each gate was not listed.
- The cause of the tree stage's estimates.
- The constraint audit (clocks, sdc, constrained, exceptions) on route-14, which timed out in the
  sign-off run (``runs/signoff.rst``).
