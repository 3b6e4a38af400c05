First detailed routes
=====================

The RTL of commit 2015e34 gives each link its own copy of the granted slot, so the bank selects are
decoded beside the link. The worst path at global route had run from the scheduler's single
``hdr_slot`` register to the ``slot_bank`` and ``luma_bank`` flops of all eight links (-74.6 ps, 38
ends, 1.2 ns of the 2.0 ns TNS in grt-12). With the copies the same flow gave -12.9 ps and -0.06 ns
at global route (grt-13) and no overflow, so the layout went on to detailed routing.

Two other settings were tried on the way and not kept. Repair at the layout tool's high effort on
the RTL of f3d914b (cts-10, grt-14) gave a better tree stage (-52.7 against -89.6 ps) but a worse
global route (-130.0 ps). A placement density of 0.64 in place of 0.70 on the new RTL (grt-15) gave
-17.0 ps and one overflowing track, against -12.9 ps and none.

Macro stacks
------------

The first detailed route (route-01, from grt-13) ended with 74 violations after five rounds, and the
router stopped because the count no longer fell:

.. code-block:: text

   Violations left: 21 Metal Spacing on M4, 20 Short on M4, 19 Short on M6, 3 Cut Spacing on V5, ...
     5 at ( 223.78 103.67 ) - ( 223.82 103.78 ): pins or wires hemmed in by obstructions or supply wires
     5 at ( 482.98 103.68 ) - ( 483.02 103.80 ): pins or wires hemmed in by obstructions or supply wires
     4 at ( 132.19 103.68 ) - ( 132.26 103.80 ): pins or wires hemmed in by obstructions or supply wires

Nearly all of them lay where the two macros of a column met, at y = 103.68 um on their pin edges.
The fakeram pins run along the west edge to within 0.05 um of each corner, so at the join the last
pins of one macro and the first of the other had no room to leave. The extraction then refused the
layout (49 shorts), so no routed timing came out of it.

The floorplan now leaves 2.16 um (eight rows) between the macros of a column. The next route
(route-02) ended with no violation after detailed routing of 2 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - global route overflow
     - router violations
   * - route-01
     - macros of a column abut
     - 0
     - 74
   * - route-02
     - 2.16 um between them
     - 1 track
     - 0

The new floorplan leaves one overflowing track at global route, at the lower west corner of
``u_band_store.g_luma[8]`` beside the gap, with or without the repairs of the global route stage
(grt-18 skipped them and kept it). A channel of 14 um in place of 12 (grt-17) moved it but did not
clear it, and worsened timing. A whole new global route after the repairs (grt-19) gave six tracks.
Since the detailed router routes that corner clean, the track is listed in ``signoff/pending`` and
detailed routing starts from it.

Timing after routing
--------------------

A timing repair on the extracted layout now follows detailed routing, as a hook of the route stage
(route-03). In its own view setup went from -26.4 to +0.5 ps and hold from -2.3 to +6.1 ps in one
round of 17 s, with no new router violation.

The stage report first disagreed with both the repair and the sign-off. It extracted the layout after
reading the constraints, and read a register mean arrival of 352 ps, setup of +22.4 ps and hold of
-53.1 ps on the link inputs for route-03, where the sign-off's timing of the same layout gave +3.2 ps
setup and +3.1 ps hold at the slow corner. The report now extracts first, writes and reads back the
parasitics around the constraints, and takes the port delays from the extracted mean. It then reads
a mean of 617 ps and the figures below, near the repair's own.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - TNS
     - hold
     - port registers from the mean
   * - grt-16
     - -45.4 ps
     - -1.5 ns
     - +9.6 ps
     - 24.6 ps
   * - route-02
     - -27.2 ps
     - -0.59 ns
     - -9.6 ps
     - 30.2 ps
   * - route-03, repaired after routing
     - -6.1 ps
     - -0.01 ns
     - +0.2 ps
     - 30.3 ps

Routed and repaired timing came out about 40 ps better than at global route, so CI starts detailed
routing from a global route of at least -74 ps (10% of the period) in place of -37 ps.

RTL of the first full sign-off
------------------------------

The RTL of commit 39ee54d takes each egress block's plane base into the queue and gates the
band-store read mux when idle. Its placement read -196.6 ps and -20.1 ns (place-19), with the worst
paths in the classifier's gradient sums and the ingress heads, which the change did not touch; the
placement of this design moves by about 100 ps from one netlist to the next. The tree stage repaired
it to +1.5 ps (cts-12), the global route read -56.8 ps with no overflow (grt-20), and the routed and
repaired layout -12.8 ps, -0.20 ns, hold +8.8 ps, port registers within 30.1 ps of the mean and no
router violation (route-05).

Estimates from the extraction rules
-----------------------------------

While the first stage reports still read a mean of 352 ps after routing, one run (route-04) had
every stage estimate its wires from the kit's extraction rules, and the tree built on those. The
port registers were still 43 ps from the mean at the tree stage, the global route kept four
overflowing tracks, and the detailed router still had 198 violations after ten rounds, so the run
was stopped and the setting not kept. Its premise fell with the corrected report.
