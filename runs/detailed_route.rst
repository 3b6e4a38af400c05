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

The global route's estimate of the clock wires is far from the extraction. The register mean arrival
reads 712 ps at global route and 352 ps once routed and extracted, and setup on the same layout went
from -45.4 ps (grt-16) to +16.8 ps (route-02). The global route stage therefore reads about 60 ps
pessimistic, and CI now starts detailed routing from a global route of at least -74 ps (10% of the
period) in place of -37 ps.

Hold moved the other way. The link port registers sit 46 ps after the register mean once extracted,
and the input ports count from the mean with a minimum delay of 0, so hold from ``ing*_data`` to
``u_ingress.port_data`` fails by up to 53 ps at the slow corner.

A timing repair on the extracted layout now follows detailed routing, as a hook of the route stage
(route-03). In its own view setup went from -26.4 to +0.5 ps and hold from -2.3 to +6.1 ps in one
round of 17 s, with no new router violation. The stage report, which extracts the whole layout and
times both corners from the written constraints, reads +22.4 ps setup and -53.1 ps hold after it.
The two views disagree on the link input hold, so the sign-off run decides.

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
     - +16.8 ps
     - 0
     - -61.9 ps
     - 46.2 ps
   * - route-03, repaired after routing
     - +22.4 ps
     - 0
     - -53.1 ps
     - 46.2 ps

Estimates from the extraction rules
-----------------------------------

Since the estimates and the extraction disagree so much on the clock wires, one run (route-04) had
every stage estimate its wires from the kit's extraction rules, and the tree built on those. The
register mean at the tree stage came to 489 ps, nearer the 352 ps of extraction, but the port
registers were still 43 ps from the mean, the global route kept four overflowing tracks, and the
detailed router still had 198 violations after ten rounds, so the run was stopped and the setting
not kept.
