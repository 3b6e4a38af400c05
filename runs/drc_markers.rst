Design-rule markers of route-07
===============================

The full sign-off of route-07 passed both the router's rule check and the DRC deck, but both left
markers behind. The router's checker reported up to 101 markers in each strip of the layout, and the
deck reported 188,336 markers in 17 rules that it did not judge. We sorted every marker by what it
lies in, on the final layout (``6_final.gds`` and ``6_final.def`` of route-07), with
``flow/drc_markers.py``:

.. code-block:: text

   flow/drc_markers.py --gds build/flow/results/asap7/sorapiss_ilf/base/6_final.gds \
     --def build/flow/def/6_final.def --drc build/signoff/sorapiss_ilf/drc \
     --routing build/signoff/sorapiss_ilf/routing --lyrdb --markers markers.tsv

The script reads the GDS with KLayout and takes the supply straps and via places from the DEF's special
nets. Each marker is then put in one class by the shapes that touch it: signal wires and router vias
(``VIA12`` to ``VIA67``), grid wires and grid vias (the special nets), pins, standard cells, the kit's
filler, tap and decap cells, or macros. A rule on the device layers (gate, active, LIG, LISD, SDT, V0) is
given to the cells whose outline holds the marker. A full pass over all markers takes 84 s on one core,
so nothing was sampled.

How the markers are judged
--------------------------

The **drc** check runs the platform's KLayout deck (``asap7.lydrc``) on 261 of the die's 1302 windows of
about 10 um. Every window's GDS holds all shapes within 0.6 um of it. A marker counts only if it touches
its own window and does not lie inside a black box's pin, since the fakeram macros have no GDS and are
drawn from their LEF pins. A rule then fails the check only if it is not on the sign-off's list of rules
that stock ASAP7 blocks break. That list holds the kit's cells and their abutment, the vias onto cell
pins, the M4 to M7 spacing rules S.3 to S.5 that the technology LEF does not give the router, the
M8 and M9 rules, and ``V1.M2.AUX.2`` to ``V7.M8.AUX.2`` for the supply grid's via arrays. The comparison
is by rule name only, not by count or place. Any number of markers in a listed rule is reported as
``drc_stock_markers`` and passes, even when it lies in our own wiring.

The raw window reports hold 13 further rules (``M4.S.2`` 1096, ``M4.W.5`` 614, ``GCUT.AUX.1`` 630 and
some tens on M2, M3, M5, M6 and V1). All 1096 ``M4.S.2`` markers and 392 of the ``M4.W.5`` ones lie on the
fakeram outlines, where the deck sees only the abstract pins. In 41 windows that we checked one by one,
every other one lies in the 0.6 um margin and not in the window. These are shapes cut off at the edge of
the window's copy, and none reached ``violations.txt``.

The **routing** check runs the router's own checker (``drt::check_drc``) afresh with the LEF's rules,
in nine strips of the die. Since the checker reports false markers where its tiles part a via from its
wire, it runs once with tiles of 17 um and again at 21.3 and 13.1 um. A marker counts only if the same
rule, layer and nets show at an overlapping place at every size. Route-07 gave 473 markers at 17 um
and 181 at 21.3 um, and none of them appeared in both, so the run at 13.1 um was skipped and the item
passed with 0 violations.

Router strips
-------------

All 654 strip markers lie in our own routes, and all but one involve signal nets only (that one is
between a signal via and a grid stack). They lie on the short jogs between stacked router vias, and, on M1, where a ``VIA12`` lands on an ``SDFHx1``
clock pin.

.. list-table::
   :header-rows: 1

   * - rule
     - layers
     - at 17 um
     - at 21.3 um
     - where
   * - EOL keep-out
     - M2 to M6
     - 239
     - 106
     - router via pads and their jog wire
   * - metal spacing
     - M1 to M6
     - 83
     - 17
     - as above; M1 at ``VIA12`` on SDFH pins (33)
   * - min width
     - M3 to M6
     - 57
     - 6
     - as above
   * - corner spacing
     - M2 to M7
     - 49
     - 25
     - via pads on neighbouring tracks
   * - end-of-line spacing
     - M2 to M6
     - 45
     - 27
     - as above

We take them all as false markers of the checker, for three reasons:

- 452 of the 473 markers at 17 um, and 165 of the 181 at 21.3 um, line up with at least four others on
  the same 1 um line in x or y (for example y = 48.96, 52.99 and 83.0 um at 17 um). The lines differ
  between the two tile sizes.
- 318 of the 654 boxes lie wholly inside the merged metal of their layer. The space that the checker
  complains of is filled by the net's own wire.
- The places that we looked at show it plainly. At (86.141, 48.960) um on M4 an EOL marker of
  ``u_band_store.g_chroma[1].u_chroma._008_`` sits between the pads of a ``VIA34`` and a ``VIA45``.
  The net's M4 wire from 86.109 to 86.184 um covers both pads and the gap. In the same way a corner
  marker between two M6 via pads at (226.595, 82.976) um ignores the M6 wire that runs on past the
  lower pad.

No fix in the flow is needed. Nothing here is a real violation, and the sign-off already drops these
markers.

DRC windows
-----------

The counts are those of ``violations.txt`` (window markers after the sign-off's own filter). The full
list of markers with their classes is in the TSV that the command above writes.

.. list-table::
   :header-rows: 1

   * - rule
     - layer
     - count
     - where the markers lie
     - our own
     - fix or reason for none
   * - V5.M6.AUX.2
     - V5, M6
     - 51,203
     - 47,573 on router ``VIA56`` on M6 signal wires, 3,630 on grid ``via5_6`` under M6 straps
     - yes
     - none; the deck's direction
   * - V4.M5.AUX.2
     - V4, M5
     - 32,062
     - grid ``VIA45_1_2_58_58`` under 0.12 um M5 straps; 29,445 in the M2 to M5 stacks, 2,617 on
       the macro grid's M4 to M5 vias
     - yes
     - none; wider M5 straps add more V2 and V5 markers than they remove
   * - V7.M8.AUX.2
     - V7, M8
     - 30,671
     - grid ``via7_8`` (21 by 7 cuts) under 1.6 um M8 straps
     - yes
     - none; the 0.288 um M7 straps reduce it by 43%
   * - M1.S.2
     - M1
     - 16,027
     - inside the SDFHx1, SDFHx2 and SDFHx3 scan flip-flops
     - no
     - the kit's cell layout
   * - LIG.S.4-5
     - LIG
     - 15,936
     - inside the SDFH scan flip-flops
     - no
     - the kit's cell layout
   * - V2.M3.AUX.2
     - V2, M3
     - 14,665
     - grid ``VIA23_1_3_36_36`` and its DRCFILL patch in the M2 to M5 stacks
     - yes
     - none; the stack needs the wider M3 landing
   * - V6.M7.AUX.2
     - V6, M7
     - 11,867
     - grid ``via6_7`` (4 by 7 cuts) under 0.544 um M7 straps
     - yes
     - M7 straps of 0.288 um, see below
   * - M4.S.5
     - M4
     - 11,347
     - signal wires and router via pads (11,262), grid stack pads (85)
     - yes
     - none in the flow; the rule is not in the LEF
   * - M5.S.5
     - M5
     - 3,610
     - signal wires and router via pads
     - yes
     - as M4.S.5
   * - LIG.LISD.S.7
     - LIG, LISD
     - 540
     - TIELOx1 and TIEHIx1, 79 of them at an abutment, mostly with FILLERxp5
     - no
     - the kit's cell layout
   * - V0.S.1
     - V0
     - 198
     - TIELOx1, ICGx1, ICGx4, TIEHIx1
     - no
     - the kit's cell layout
   * - M4.S.3
     - M4
     - 88
     - 56 on grid stack M4 landings next to router ``VIA34`` pads, 32 on router via pads
     - yes
     - none in the flow; the rule is not in the LEF
   * - GATE.S.1
     - GATE
     - 55
     - at the abutment of two cells (OA332x1, AO332x1, INVx1 and others)
     - no
     - the kit's cell layout
   * - M4.S.4
     - M4
     - 48
     - 36 grid stack landings, 12 router via pads
     - yes
     - as M4.S.3
   * - V1.S.4
     - V1
     - 9
     - inside DFFHQNx1 and DFFASRHQNx1
     - no
     - the kit's cell layout
   * - GATE.ACTIVE.S.4
     - GATE, ACTIVE
     - 8
     - AO211x2, AO21x1, OAI22x1 (3 at an abutment)
     - no
     - the kit's cell layout
   * - LIG.SDT.S.8
     - LIG, SDT
     - 2
     - inside DFFASRHQNx1
     - no
     - the kit's cell layout

No marker lies in fill (the flow adds no metal fill) or in a fakeram macro. The 32,775 markers of the
8 rules inside cells come from the kit's own layouts, and the flow cannot change them. The other
155,561 markers, in 9 rules, lie in our own wiring.

Causes in our own wiring
------------------------

**Via width rules on M6 and M8.** ``V5.M6.AUX.2`` asks that a V5 cut be as wide as the M6 above it,
across the wire. The deck measures this on the vertical edges of M6, as if M6 ran north to south.
In the technology LEF, and in our layout, M6 runs east to west. A router ``VIA56`` cut is 24 by 32 nm on
a 32 nm M6 wire, so it meets the rule along its top and bottom edges, but the deck looks only at its
sides. Every V5 is flagged, the grid's ``via5_6`` bars (24 by 288 nm under the 288 nm straps)
included. In windows 0, 5, 100 and 200 the report holds exactly one marker for each V5 cut (1020, 671,
88 and 339). ``V3.M4.AUX.2``, which the deck measures on the horizontal edges of M4, has no marker on
the 5,365 V3 cuts of the same windows. ``V7.M8.AUX.2`` has the same fault on M8, and no V7 cut could
span a 1.6 um strap in any case. The flow cannot clear either rule, though fewer V7 cuts give fewer
markers (below).

**Grid via arrays under wide straps.** ``V4.M5.AUX.2`` and ``V6.M7.AUX.2`` are correct rules. A via
under a strap must be a bar as wide as the strap, and the grid uses arrays of small cuts instead.
The LEF has such bars only for fixed widths (``M5_M4widePWR0p864`` for 0.216 um M5,
``M7_M6widePWR1p152`` for 0.288 um M7). We tried both in scratch copies of ``flow/pdn.tcl``. Each
copy was run with ``pdngen`` on ``2_3_floorplan_tapcell.odb``, and a clip of the grid from (20, 20) to
(44, 44) um was streamed from its DEF with the platform's layer map and run through the sign-off's
deck. The counts are of the markers more than 1 um inside the clip. The clip holds only the grid, so
every marker is a grid marker.

.. list-table::
   :header-rows: 1

   * - grid
     - V2.M3.AUX.2
     - V4.M5.AUX.2
     - V5.M6.AUX.2
     - V6.M7.AUX.2
     - V7.M8.AUX.2
     - V6.S.1-2-3
   * - route-07 (M5 0.12, M7 0.544 um)
     - 246
     - 492
     - 64
     - 224
     - 588
     - 0
   * - M7 0.288 um
     - 246
     - 492
     - 64
     - 0
     - 336
     - 0
   * - M7 0.288 um, no ``-cut_pitch``
     - 246
     - 492
     - 64
     - 0
     - 336
     - 24
   * - M5 0.216 um
     - 984
     - 0
     - 128
     - 224
     - 588
     - 0

With 0.288 um M7 straps the M6 to M7 connection becomes four bars of 288 by 32 nm across the strap
(``via6_7_288_288_4_1_322_78``), and the M7 to M8 arrays shrink from 21 by 7 to 21 by 4 cuts. All
``V6.M7.AUX.2`` markers go, and ``V7.M8.AUX.2`` falls by 43%. The ``-cut_pitch 0.078`` of the M6 to M7
connection must stay. Without it the bars come closer and break ``V6.S.1-2-3``, which is not a
stock rule, so the drc check would fail. Scaled to the 261 windows of route-07 this removes about
25,000 markers (11,867 and about 13,200). We propose this change to the core grid in ``flow/pdn.tcl``:

.. code-block:: text

   add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.48 -pitch 21.6 -offset 2.0

The 0.216 um M5 straps turn the V4 cuts of the stacks into bars as well, so ``V4.M5.AUX.2`` goes. But
the wider crossing gives each stack six V2 and four V3 cuts, so ``V2.M3.AUX.2`` grows fourfold and
``V5.M6.AUX.2`` doubles. The clip ends with more markers than before (1,112 against 802 in these
three rules). The wider strap also takes two more M5 tracks, and ``pdngen`` removed 64 stacks
(``PDN-0195``). We do not propose the M5 change.

The V2 markers come from the same stacks. ``pdngen`` lands the three V2 cuts of ``VIA23_1_3_36_36`` on a
90 by 28 nm M3 pad and adds a 34 nm ``DRCFILL`` patch for the M3 area, so the 18 nm cuts can never match
the M3 width. Only a grid without the M2 to M5 stacks would avoid them.

**Wire rules missing from the LEF.** ``M4.S.3``, ``M4.S.4`` and ``M4.S.5``/``M5.S.5`` (40 nm tip to tip on
neighbouring tracks, 44 nm least parallel run) are not in the technology LEF, so the router cannot see
them. Most of the markers are short overlaps of wire ends and via pads on neighbouring tracks, for
example two M4 wires at y = 88.476 and 88.524 um that overlap by 22 nm at x = 175.75 um. The ``M4.S.3``
and ``M4.S.4`` markers on the grid are at the M4 landings of the stacks. These sit at the rail's
y (80.19 um), between two M4 tracks, so a router via pad on the next track ends 21 nm from them. There
is no router option for these rules, and only a platform LEF with the rules could fix them. They stay
stock markers.

Not checked
-----------

- The M7 change was checked on one clip of the grid alone, with no cells and no signal routes. The
  routing over the narrower straps, the IR drop (now 2.04% on VSS, limit 3%) and a full deck run need
  a new layout.
- The deck ran on 261 of 1302 windows, and the counts above are those of the chosen windows, not of
  the die.
- The strip markers were judged false by their pattern and by some places checked by hand. The run at
  13.1 um was not made.
