Layout of the mended RTL
========================

Commit 7d18f07 mends three defects that the ports showed after route-20 was signed off: the ALF
virtual boundary in the bottom CTU row, the strip progress after a change of tiles, and STATUS busy
while writes await their B. We tried both ways of bringing the mends onto a layout, a new run of the
flow and a functional ECO of route-20. The ECO closed (eco0-6): route-20 stays the layout that the
flow builds, from the RTL of its netlist freeze (the flow takes ``eco/rev0/rtl.patch`` out of a copy
of ``rtl/`` before synthesis), and ``make eco REV=0`` brings the mends onto it with 533 copied
cells, setup +0.4 ps and hold +5.1 ps in the routed report and no router violation. Both revisions
were built again on it (eco1-1, eco2-1).

All runs below were made on the flow of commit f8d2329 (route-20's), at 8 threads, on the
machine of this session.

New runs of the flow
--------------------

Synthesis of the mended RTL gives another netlist, not route-20's with a few gates changed: 185,175
cells against 182,818, with one register fewer (the chroma unit's ``last_seg``). Placement, the tree
and routing move with it, as ``closure2.rst`` saw for earlier RTL changes.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS ps
     - TNS ns
     - hold ps
     - router
   * - place-30
     - STATUS busy and strip progress mends only
     - -323.3
     - -0.51
     - +20.5
     -
   * - cts-23
     - as place-30
     - -102.8
     - -14.71
     - +1.4
     - skew 448.9 ps
   * - grt-36
     - as place-30
     - -6.4
     - -0.09
     - +0.5
     - 0 overflowing tracks
   * - route-21
     - as place-30
     - +3.4 routed
     - 0
     - -90.4 routed
     - 1,162 opens on link inputs; the repair's three rounds (setup -10.0 to -11.5 ps) were undone,
       and the stage stopped on unrouted nets
   * - place-31
     - commit 7d18f07
     - +0.9
     - 0
     - +20.9
     -
   * - cts-24
     - as place-31
     - -115.9
     - -28.17
     - +1.2
     - skew 587.1 ps
   * - grt-37
     - as place-31
     - -90.8
     - -15.85
     - +1.0
     - 1 overflowing track
   * - route-22
     - as place-31
     - -60.5 routed, +4.1 after the repair
     - -7.34, then 0
     - -148.5 routed, +5.1 after the repair
     - 46 router violations after detailed routing, 61 after the repair; the clock-pin stage then
       stopped on extraction

Place-30 failed on the link credit counters (``u_ingress.credit_limit`` to ``link_credit``, full
adders 175 to 214 ps on long wires), and cts-24 on a tree whose branch to link 7's head registers
runs through two BUFx2 (109 and 133 ps) to 920 ps of insertion, against 333 ps at the earliest leaf.
Route-22's routed repair kept its second round with timing met, but the router could not clear its
violations. They lie on M6 at x = 131.8 to 133.0 um, from y = 100 to 190 um, along the pin edge of
the luma macros ``g_luma[9]`` and ``g_luma[8]``, where band store and ingress nets cross:

.. code-block:: text

   Violations left: 34 Short on M6, 10 Lef58EolKeepOut on M6, 3 Lef58SpacingEndOfLine on M6, ...
     7 at ( 131.80 107.99 ) - ( 132.46 109.34 ): more nets than tracks
     7 at ( 131.89 186.87 ) - ( 132.40 186.92 ): more nets than tracks
   [ERROR RCX-0577] 74 faults of the layout; no parasitics are kept.

A second detailed route of the repaired layout left 58. Route-20 placed less of the ingress beside
that edge and routed it clean.

Functional ECO of route-20
--------------------------

``make eco REV=0`` copies the cones of the registers whose next state changed into route-20's
routed database, as the revisions do (``doc/eco.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - form
     - changed endpoints
     - cells copied
     - result
   * - eco0-1
     - RTL of commit 7d18f07, whole cones
     - 933
     - 5,561
     - -284.4 ps after sizing; not routed
   * - eco0-2
     - as eco0-1, cut points
     - 1,156
     - 5,233 (1,136 cut points)
     - not placed
   * - eco0-3
     - luma lanes' boundary rows from the block's first row, whole cones
     - 800
     - 2,810
     - routed with 0 router violations, setup -268.7 ps (TNS -36.1 ns), hold +5.0 ps
   * - eco0-4
     - as eco0-3, cut points
     - 800
     - about 2,722 (630 cut points)
     - not placed
   * - eco0-5
     - as eco0-3, with the chroma and classifier decodes cut at their inputs (leaf cuts)
     - 741
     - 533 (20 leaf cuts, 64 whole cones)
     - routed with 0 router violations, setup +2.1 ps, hold +6.6 ps; 1,539 cells added against
       route-20
   * - eco0-6
     - as eco0-5, with the sizing held to the changed endpoints
     - 741
     - 533
     - routed with 0 router violations, setup +0.4 ps, hold +5.1 ps; 597 cells added, 142 removed,
       627 resized and 66 moved against route-20

Eco0-1 missed the mend of STATUS busy: its new term (three egress flops) joins an OR of 32 others,
and all 4,096 patterns gave the old value. Since commit e64f3f9 an endpoint whose cone reads other
leaves counts as changed, which added 224 endpoints in eco0-2 and 189 in eco0-3, most of them
restructured by synthesis but equal in function.

The copies are large because the mends change the row decodes that select the taps of wide
multiplexers. In eco0-1 these were the luma lanes' taps (``s1_tap``, 321 endpoints), the classifier
columns' padding (``row_up``, 384), the chroma lanes' taps (``s1_chroma``, 160) and CCALF's luma taps
(``s1_luma``, 50). For eco0-3 the RTL gives a lane the rows below a last segment's boundary as -4 to
-1, as at the top of every segment (``u_back.u_luma.start_row``), so the lanes' decode is unchanged
and their taps leave the patch. The chroma unit's row counter also addresses its windows and counts
its groups, so that form is not open there. Eco0-3's worst paths run from ``u_back.u_chroma.row_busy``
to the chroma lanes' ``s1_chroma`` through the copied tap selects, which the repair drives through
chains of ten to twenty inverters across the lanes:

.. code-block:: text

   u_back.u_chroma.row_busy -> u_back.u_chroma.g_lane[1].u_lane.s1_chroma[0][7]   -268.7
   u_back.u_chroma.row_busy -> u_back.u_chroma.g_lane[1].u_lane.s1_chroma[1][7]   -267.7
   u_back.u_chroma.row_busy -> u_back.u_chroma.g_lane[1].u_lane.s1_chroma[1][9]   -260.7

Leaf cuts
---------

The chroma decode is a function of the row counter, ``first_seg`` and ``last_seg``. The mended one
equals the old one with both flags low and with rows 62 and 63 read as -2 and -1, which changes only
the counter's bits 7 and 6 as the decode sees them. The classifier columns' pad decode likewise
equals the old one with ``first_copy`` low and row 124 read as -4 (bits 8 and 7 of ``down_along``).
The RTL now writes both decodes in that form, over the kept nets ``boundary_row`` and
``boundary_along``, and ``eco/rev0/leaf_cuts.txt`` lists the register pins whose loads inside the
changed cones take those nets, or a constant for the flags. ``flow/eco_cones.py --leaf-cuts`` follows
each pin through its buffers and inverters and moves only the loads of gates that lead to changed
endpoints alone. In eco0-5 and eco0-6 every endpoint was then checked against the revision by its
patterns alone, which passed a wrong patch (Proof of the ECO, below). The tap multiplexers stay
where route-20 placed them:

.. code-block:: text

   eco_cones: 741 endpoints changed, 130 of them by their support alone
   eco_cones: 20 leaf cuts
   eco_cones: 20 cut points, 64 endpoints take their whole cone
   eco_cones: 0 registers added, 1 removed, 741 endpoints changed, 533 cells copied, 0 new flops
   [INFO FLW-0947] 533 cells added, 1238 nets touched
   wns max -17.5                       (sizing, on placement estimates)
   eco route: 0 router violations
   route: cells 241536 area 35619 um2 wns 2.1 ps tns 0.0 ps hold 6.6 ps skew 340.9 ps
   added 1539, removed 150, resized 551, moved 85 (1% of the start's cells is 2407)

A leaf cut of the wrong polarity shows in the patterns. With ``row[7]``'s QN bound to
``boundary_row[7]`` itself instead of its complement, the chroma endpoints that it reaches miss the
revision on their patterns, 276 endpoints take their whole cone and 2,115 cells are copied, so the
wrong cut shows in the report's cost.

The ECO keeps the macros, pins and clock tree of route-20, and removes the chroma unit's
``last_seg`` flop, which only the old decode read. The new flow runs above stay as records;
route-22 met timing after the repair, and its open item was the M6 crowding at the luma macros' pin
edge.

Sizing and the revisions
------------------------

The ECO's sizing had repaired every endpoint that missed on placement estimates, and the start
misses on hundreds of them that meet on the routed layout. In eco0-5 that added about 1,000 cells
beyond the patch, and revision 2 built on it the same way added 395 cells against revision 1, over
its limit of 300, 286 of them repair buffers. The sizing now repairs only the changed endpoints (as
it did for revision 1's own patch), and the repair on the extracted layout mends the rest:

.. list-table::
   :header-rows: 1

   * - run
     - start
     - added
     - removed
     - resized
     - moved (1% allowed)
     - setup, hold ps
   * - eco0-6 (base)
     - route-20
     - 597
     - 142
     - 627
     - 66 (2,407)
     - +0.4, +5.1
   * - eco1-1 (revision 1)
     - eco0-6
     - 176
     - 0
     - 215
     - 39 (2,412)
     - +2.0, +5.1
   * - eco2-1 (revision 2)
     - eco1-1
     - 144
     - 10
     - 250
     - 22 (2,413)
     - +2.0, +5.1

All three routed with 0 router violations. The scan shift of eco0-6 first failed on chain 29,
whose listing still named the removed ``last_seg`` (1,118 flops listed, 1,117 in the netlist). The
patch had cut the flop out of the chain but kept it in the listing; ``flow/eco_patch.tcl`` now
drops a removed flop from the listing too.

Proof of the ECO
----------------

The base's record run, ``signoff run signoff/sorapiss_ilf.toml -j 4 --record`` on the build of
commit b82f40c (eco0-6), found the ECO wrong and was stopped after 55 minutes, so it recorded no
figure. Its equiv check found 180 registers whose next state differs from the mended netlist, and
the bench failed on the final netlist in every run but one, each first on luma samples in rows 120
to 127 of a CTU row:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1503 s
           fail registers: 180 of 43846 registers' next states differ from the synthesised netlist:
           u_back.u_luma.g_column[0].u_column.block_cut[0], ... and 175 more
   FAIL  gatesim      13 of 24 items passed, 3117 s
           fail final/test=workload: ... BENCH FAIL 20 errors, first: luma (249, 248) of tag 0 at
           120007fff2 written 487, expected 485
   ERROR power        0 of 1 items passed, 1357 s     (the workload fails on the final netlist)
   ERROR ir           0 of 1 items passed, 1357 s
   PASS  lock, rebuilt, size, design, structure, bench, grid, coverage, frozen, crossings, lvs,
         placement, electrical, parasitics, slack (42 of 42), corners, macros

The 180 were the block cut (16), end row (8) and flush flag (4) of the four luma back-end columns,
147 ``row_up`` bits of classifier columns 2 and 3, and STATUS busy. The patch had been judged by
patterns, which missed three ways:

- ``eco_cones.py`` counted an endpoint changed by its support alone (STATUS busy, whose new egress
  term stands beside 30 others in one AND) but patched it only where a pattern differed, and none
  did.
- The leaf cut of ``first_copy[0]`` found no load inside the changed cones of classifier columns 2
  and 3 ("has no load in the changed cones" in the log), where those loads also lead to unchanged
  endpoints, so their pad decode kept the first-segment term.
- The flush flag's change (set at row 123 of a vertical set, in place of at the stream's end) gave
  no pattern a different value.

Since commits e4311a8, ab4fc67 and 3ae2a40, ``make eco`` proves each choice of cones before it is
taken. A round patches a scratch copy of the start, writes its netlist, and proves it against the
revision's synthesized netlist register by register with the scan enable held low
(``eco_cones_proved`` and ``eco_prove`` in ``tools/eco.mk``); the endpoints that differ take the
revision's whole cone in the next round (``eco_cones.py --whole``), up to four rounds. The routed
ECO is then proved the same way (``make eco-equiv``, the last step of ``make eco``). Run on eco0-6's
routed database (``make eco-prove REV=0 ECO_PROVE_ODB=...``), the proof lists the same 180
endpoints; revisions 1 and 2 built on it listed those 180 and no other.

.. code-block:: text

   eco_cones: 741 endpoints changed, 130 of them by their support alone, 0 listed for whole cones
   eco_cones: 0 registers added, 1 removed, 741 endpoints changed, 533 cells copied, 0 new flops
   eco proof: round 1 left 180 endpoints wrong; they take their whole cone
   eco_cones: 745 endpoints changed, 130 of them by their support alone, 180 listed for whole cones
   eco_cones: 20 cut points, 244 endpoints take their whole cone
   eco_cones: 0 registers added, 1 removed, 745 endpoints changed, 1090 cells copied, 0 new flops
   eco proof: round 2 proved every register
   [INFO FLW-0944] 557 cells swept
   [INFO FLW-0947] 1086 cells added, 3053 nets touched
   route: cells 240781 area 35551 um2 wns 0.5 ps tns 0.0 ps hold 5.1 ps skew 340.8 ps
   route: 0 router violations
   eco-equiv: every register and output of revision 0 proved equal to its netlist

A first form of the mend took every endpoint changed by its support alone whole, without waiting
for the proof. That copied 1,665 cells into the base, and 486 into revision 2, whose 26 such
endpoints were equal in function, over its limit of 300; the proof now decides alone. Four copied
cells that the sweep removed had stayed in the patch's list of new cells and stopped it
(``dbInst_getITerms: the object was destroyed``); ``flow/eco_patch.tcl`` now drops them.

The three layouts of commit 3ae2a40 (``make eco REV=0``, ``1`` and ``2`` in turn, 16 minutes at 8
threads), each proved equal to its netlist:

.. list-table::
   :header-rows: 1

   * - run
     - start
     - proof rounds, cells copied
     - added
     - removed
     - resized
     - moved (1% allowed)
     - setup, hold ps
   * - eco0-7 (base)
     - route-20
     - 2, 1,090 (1,086 placed)
     - 1,197
     - 565
     - 1,367
     - 115 (2,407)
     - +0.5, +5.1
   * - eco1-2 (revision 1)
     - eco0-7
     - own patch, 144
     - 166 (300 allowed)
     - 0
     - 217
     - 32 (2,413)
     - +0.5, +5.1
   * - eco2-2 (revision 2)
     - eco1-2
     - 1, 66 (67 placed with the flop)
     - 138 (300 allowed; 304 against the base)
     - 10
     - 263
     - 19 (2,415)
     - +2.0, +5.1

All three routed with 0 router violations. Revision 1's own patch (``eco/rev1/patch.sv``) is not
chosen by the cone script, so its routed result is proved by ``eco-equiv`` alone.
