Late changes
============

Two functional changes arrive after netlist freeze. Each ships as a revision of its own, built as an
ECO on the routed database of the revision before it. The base itself carries three mends of its RTL
made after route-20 was signed off, and they reach its layout the same way, as revision 0 on the
flow's routed database. Revision 1 is built on revision 0 and revision 2 on revision 1.

``rtl/`` holds the mended base RTL. The flow synthesizes a copy of it with ``eco/rev0/rtl.patch``
taken out again, which is the RTL of the netlist freeze, so that ``make`` rebuilds route-20. A
revision's RTL and bench changes are unified diffs under ``eco/revN/``, which
``make eco-sources REV=N`` applies in turn to a copy of the sources in ``build/eco/revN``.
``make eco-bench REV=N`` runs the revision's bench from ``eco/revN/design.json``.

Revision 0: the base's mends
----------------------------

The mends (ALF virtual boundary in the bottom CTU row, strip progress after a change of tiles,
STATUS busy while writes await their B) change row decodes that select the taps of wide
multiplexers in the luma lanes, the classifier columns, the chroma lanes and CCALF. Copying the
cones of every changed register took 5,561 cells and missed setup by 284 ps, so the RTL states each
changed decode in the old form over a changed input:

- a luma lane takes the rows below a last segment's boundary from its first row, which
  ``u_back.u_luma.start_row`` gives as -4 for row 124, as at the top of every segment
- the chroma unit's boundary decode reads the kept net ``boundary_row``, the row with rows 62 and 63
  given as -2 and -1, and no segment flags
- a classifier column's pad decode reads the kept net ``boundary_along``, the row with row 124 given
  as -4, and no first-segment flag

``eco/rev0/leaf_cuts.txt`` lists the register pins of route-20 whose loads inside the changed cones
take these nets, or a constant for the flags. The ECO then copies 1,090 cells, proved in two rounds
(The ECO stage), and keeps the tap multiplexers where route-20 placed them (``runs/mends.rst``).

Status
------

.. list-table::
   :header-rows: 1

   * - item
     - revision 1 (arbitration)
     - revision 2 (clock gating)
   * - RTL patch
     - done, ``eco/rev1/rtl.patch`` (registered issue mask), proved equal to the first form
       (``eco/rev1/reference.diff``) by ``make eco-form-check``
     - done, ``eco/rev2/rtl.patch``
   * - bench patch and design description
     - done, 12 runs pass, with the base's second window pass back in the skew run
     - done, 12 runs pass with the bit set, clear and switched, and across ALF-on and ALF-off pictures in both orders
   * - checks bound into the design
     - ``make eco-white-box REV=1``, the base's white-box checks, the issue handshake and the mask
       check against the rule and R1 (``ilf_mask_check``), 12 runs pass; a copy with the mask stuck at
       all ones fails the mask check in 3 of the 12 runs
     - ``make eco-gate-probe REV=2`` (in CI), four runs pass
   * - patch onto the routed database
     - ``make eco REV=1`` with the revision's own patch (``eco/rev1/patch.sv`` and ``patch.map``) on
       the mended base (route-20 with revision 0); before the mends on route-20 and route-18, and
       with copied cones on route-14, route-16 and route-17 (below)
     - ``make eco REV=2`` with copied cones on revision 1's routed database
   * - sign-off configuration with ``[frozen]``
     - ``signoff/sorapiss_ilf_rev1.toml``
     - ``signoff/sorapiss_ilf_rev2.toml``, which ``signoff validate`` reads; not run
   * - cells added and moved
     - on the mended base: 166 added, 0 removed, 217 resized and 32 moved (300 and 2,413 allowed);
       before the mends on route-20: 165 and 29; on route-18: 178 and 32; with copied cones on
       route-17: 519 and 21; on route-16: 523 and 498; on route-14: 1,084 and 686
     - on revision 1 of the mended base: 138 added, 10 removed, 263 resized and 19 moved (300 and
       2,415 allowed); against the base 304, 10, 473 and 51. The patch itself is 67 cells (one flop
       and 66 copied cells), and the rest is the sizing and repair after it. Before the mends: 276
       and 72 on revision 1 of route-20
   * - power with and without ``CTRL.ALF_GATE``
     - not applicable
     - ``make eco-power REV=2``, tried on two routed databases of the base only (below)

Revision 1 is signed off on the mended base (SIGNOFF PASS in its record run 2,
``runs/signoff.rst``), as are revision 2 (record run 1) and the base (record run 2). On the mended
base both were routed with 0 router violations, setup +0.5 ps (revision 1) and +2.0 ps (revision 2)
at SS and hold +5.1 ps at FF in the routed stage report, and each routed netlist was proved equal to
its revision's netlist (``make eco-equiv``, commit 3ae2a40, ``runs/mends.rst``). The checks that ran
on their builds on route-20 before the mends are in ``runs/signoff.rst``.

Revision 1: low-credit issue
----------------------------

The base scheduler issues the oldest ready segment. Revision 1 first serves the oldest ready segment
that a core with two or fewer free export credits feeds, and otherwise the oldest ready segment. The
rule, its ties, the picture order and the starvation bound are in ``spec.rst`` (Revision 1:
low-credit issue).

The change is a mask on the scheduler's request vector. The base pick stays as it is, and each of
its request inputs becomes ``request & mask``. The mask is held in ten flops and computed a cycle
ahead from the next state of the request, issued, tag and ``oldest_tag`` registers and from the
present contributors and free credits, so the low-credit terms and their OR trees over the slots
stay off the pick path. A slot is in the mask when it is a low slot of the served picture, or when
that picture has no low slot ready.

.. literalinclude:: ../eco/rev1/rtl.patch
   :language: diff

The first form of the revision put a combinational qualifier ahead of the pick, with ten flops for
each slot's low flag. Its diff is kept as ``eco/rev1/reference.diff``. The mask holds exactly the
value that the qualifier computed from the same state, so both forms issue in the same cycles.
``make eco-form-check REV=1`` synthesizes the scheduler of each form alone and proves them equal
from reset with the registers free, which is a sequential proof, since the two forms hold different
registers. The reset is held for two cycles because the first form's low flags have none. The
proof passes for all 82 outputs and 936 registers of each form in about 3.5 minutes.

Built for area with no constraints, the scheduler has 4,921 cells in the first form and 5,016 in
the mask form, both with 936 registers. The revision's bench gives the same figures with either
form (23,231 cycles, segment latency 54). The bench adds directed runs at 2, 4 and 8 credits with a
core held low, an order check on the first write of each segment (it fails on the base RTL at 4 and 8
credits), a starvation check at 15 passes, and the design review's slot cases at 4 credits.

The second window pass
^^^^^^^^^^^^^^^^^^^^^^

The skew run of revision 1 sends the base's passes and then the credit-order passes at 2, 4 and 8
credits. The second window pass of the base, a picture of tag 1 with its oldest segment held open,
had been left out because the credit-order pass at 2 credits then stalled. We put it back after the
issue-order pass and traced the stall in Verilator with a monitor of the scheduler's slots.

The window pass sends the strips case once more as a picture of tag 1. To do so it copies each
link's words after the first copy with the tag set, doubles ``link_count`` and sets ``pictures`` to
2. None of this was undone when the pass ended. The credit-order pass then resets the core domain
and writes the registers of tag 0 alone, so only coefficient copy 0 is loaded. Each link that had
sent its single-picture words went on into the tag-1 copy.

.. list-table::
   :header-rows: 1

   * - cycle
     - event (seed 6)
   * - 147,281
     - core-domain reset of the credit-order pass at 2 credits
   * - 169,079
     - link 1 has sent the 1,554 words of its picture and goes on into the tag-1 copy, whose header
       of seq 0 takes slot 6
   * - 173,173
     - slot 6 has both sides and its strip turn, but ``u_scheduler.request[6]`` stays low because
       ``coef_loaded[1]`` is 0
   * - 181,224
     - the picture of tag 0 ends, ``oldest_tag`` becomes 1 and ``coef_loaded`` reads 00
   * - 182,542
     - the last link word; eight slots hold tag-1 segments that cannot become ready, every link but
       link 0 is out of credits and seven headers wait
   * - 192,544
     - the watchdog stops the run after 10,000 cycles without a transfer

The RTL is not at fault. A segment may only issue once its copy is loaded, and the bench never
loads copy 1 in that pass. The same bench on the base RTL stalls in the same way, with its watchdog
at cycle 192,571.
The window pass now halves ``link_count`` and sets ``pictures`` back to 1 after its end checks. The
tag-1 words beyond the count and the table entries of their packets stay, but nothing reads them.
Nothing in the design needs undoing, since every later pass starts with a core-domain reset.

.. list-table::
   :header-rows: 1

   * - skew run, seed 6
     - before
     - after
   * - second window pass
     - left out
     - passes, core 7 stops at word 1,303 of tag 1
   * - credit-order passes
     - pass without the window pass, stall at 2 credits with it
     - 1 5 6 at 2 credits, 5 6 1 at 4 and 8
   * - cycles, Verilator time in the sign-off bench
     -
     - 264,247 cycles, 13.2 s

All twelve runs pass in ``make eco-bench REV=1``.

Issue handshake
^^^^^^^^^^^^^^^

``tb/ilf_white_box.sv`` of revision 1 adds ``ilf_issue_check``, bound into ``ilf_scheduler``. It
fails when ``issue_valid & issue_ready`` is high in two consecutive cycles, and when
``issue_valid`` is high in the cycle after a take. The band store leaves IDLE on every take and
drops ``issue_ready`` in the next cycle, so a scheduler that keeps ``issue_valid`` high causes no
double take with it, and only the second rule sees that fault. ``make eco-white-box REV=1`` runs the
base's white-box checks and this one over the twelve runs of the revision.

.. list-table::
   :header-rows: 1

   * - copy of the revision 1 RTL in ``build/mut``
     - result of ``make eco-white-box REV=1 ECO_RTL_DIR=...``
   * - ``issue_valid <= (|pick);`` (not dropped after a take)
     - 12 of 12 runs fail at their first issue, "issue_valid high in the cycle after a take"; with
       that rule taken out of the checker the 12 runs pass
   * - the same, and the band store ready in CARRY and ROWS as well as IDLE
     - 12 of 12 runs fail at their first issue, "issue taken in two consecutive cycles"

The ECO stage
-------------

A revision is built on the routed database of its start by make targets, each of which also runs
the ones before it. The start is the base for revision 1 and revision N-1 for revision N
(``ECO_START_FLOW``), and the output goes to ``build/eco/revN/flow``.

.. list-table::
   :header-rows: 1

   * - target
     - step
   * - ``eco-synth``
     - the revision's RTL through the project's synthesis script and settings
   * - ``eco-cones``
     - registers whose next state changed, found by simulating the start's and the revision's
       netlists from the same register, port and SRAM values (``flow/eco_cones.py``); their cones are
       copied from the revision, and every net that the start's layout already builds with the same
       gates is taken from it. Each choice is patched into a scratch copy of the start and proved
       against the revision's netlist register by register; the endpoints that differ take the
       revision's whole cone in the next round, up to four (``eco_cones_proved`` in
       ``tools/eco.mk``). A revision with its own patch has it synthesized alone and bound to the
       start's pins instead (``flow/eco_patch_map.py``, below)
   * - ``eco-patch``
     - the patch in the database, the old cones swept, new flops on the clock leaf and in the chain
       of their nearest neighbour, only new cells placed, then the new cells sized and buffered
       with every other cell held (``flow/eco_patch.tcl``, ``tools/eco_sizing.tcl``)
   * - ``eco-route``
     - incremental global route of the touched nets and detailed route (``flow/eco_route.tcl``)
   * - ``eco``
     - repair on the extracted layout with the clock tree locked, the hold stage of the base, the
       routed stage report, fill, GDS, and the lists of cells added, removed, resized and moved
       against the start and the base (``build/eco/revN/flow/reports/changes_*``); then
       ``eco-equiv``, the routed netlist proved against the revision's netlist register by register
       with the scan enable low, which fails on any endpoint that differs
   * - ``eco-compare``, ``eco-scan-sim``
     - the patched netlist against the revision's by simulation and by a proof of the changed cones,
       and the scan shift
   * - ``eco-form-check``
     - the unit that a revision changes, proved equal to an earlier form of the revision
       (``eco/revN/reference.diff``)

A proof of a revision's routed netlist against its RTL by the equivalence tool ended without an
answer on revision 1 on route-14 and on route-18, with suspects in ``u_egress.u_aw_slice``, which no
revision touches. ``make eco-equiv`` therefore proves the routed netlist against the revision's
synthesized netlist instead, with the registers paired by name, which takes seconds. Patterns alone
had passed a wrong patch of the base: 180 registers, which the base's first record run of the
sign-off found (``runs/mends.rst``, Proof of the ECO). The sign-off run on the revision's own
configuration proves the final netlist again: its ``equiv`` check against the revision's synthesized
netlist with each register's clock, edge, reset and set, and its ``rtl`` check against the
revision's RTL (``eco/revN/design.json``), by proof and by random cycles where the proof is
incomplete. Both are in each revision's full run (``make signoff REV=N``).

Registers pair by their RTL name. Synthesis appends the kind of flop it inferred (``$_SDFFE_PP0P_``),
and that part changes with unrelated edits. By default every changed register takes the revision's
whole cone. ``ECO_CONES_ARGS=--cut-points`` keeps the old logic after a change and rewires it where it
parts from the revision. It copies fewer cells, but in revision 1 the old pick logic then lay behind
the new qualifier and setup missed by 445 ps, and the cut points rest on the simulation alone.

A layout net is reused only where it has the same structure as the revision's net, with sizes,
buffers and inverter pairs left out. An earlier version reused any net whose simulated patterns
matched, and the sign-off's equivalence check then found 28 issue registers of revision 1 that
differed on rare inputs the patterns had missed.

A revision's own patch
^^^^^^^^^^^^^^^^^^^^^^

A revision can give the difference to its start as a small module of its own (``eco/revN/patch.sv``,
with its clock in ``patch.sdc``) and a map (``patch.map``) that binds each port to a pin of the
start's layout. The stage then synthesizes the module alone with the project's synthesis script,
adds its cells and flops, and moves the cut loads onto its outputs. The start's logic stays as the
layout built it, and no cone is copied. The map names a scope, and then one port a line with the
kind of binding and a register by its RTL name. A port written ``name[*]`` binds bit ``i`` to the
register of the same index (``request_next[*]`` to ``u_scheduler.request[*]``).

.. list-table::
   :header-rows: 1

   * - kind
     - the port takes
   * - ``d``
     - the net on the register's D pin, which is its next state
   * - ``q``, ``qn``
     - the net on its Q or QN pin; the scan flops have QN only, so the patch reads complements
   * - ``clock``
     - the clock root of that flop; each new flop takes the clock leaf and the chain of the nearest
       flop of the scope under that root
   * - ``cut_q``, ``cut_qn``
     - an output: every load of the register's Q or QN net moves onto it, except scan inputs and
       buffers that lead to scan inputs alone

New flops take the names that the revision's synthesis gives the same registers, so the proofs
and the sign-off pair them. The sizing before routing then repairs the patch's changed endpoints
alone (the new flops and the registers behind the cut loads), and only the patch's own nets and the
touched ones take buffers. With the whole layout timed on placement estimates, the start reads
hundreds of picoseconds short where its routed layout meets, and repairing against that added 255
buffers on the start's request logic in revision 1. The repair on the extracted layout and the
hold stage follow as for copied cones. Revisions without a patch source keep the cone copy.

Revision 2 suits the cone copy. Its change lands on the D inputs of the lanes' enable flop and the
control read data, and the map cuts only at register outputs.

Revision 1 with its own patch on route-18
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``eco/rev1/patch.sv`` holds the mask logic, the ten mask flops and one OR gate a slot on the
request's QN net (``request_n | ~mask``, the complement of ``request & mask``). It reads the D pins
of the request, issued, tag and ``oldest_tag`` flops, and the QN pins of the contributors and of the
ingress's credit counts (``u_ingress.held``). The mask formula is factored so that the late next
requests pass an OR tree over the slots and one gate, and its boundary delays are the routed base's
arrivals at those pins. Synthesized alone it has 134 gates and 10 flops, and 13 pins of the pick
move onto its outputs.

.. code-block:: text

   eco_patch_map: 164 port bits bound, 10 new flops, 134 cells, 13 pins cut
   [INFO FLW-0947] 144 cells added, 308 nets touched
   [INFO FLW-0958] 38 endpoints repaired, 135471 set aside
   eco route: 0 router violations
   [INFO FLW-0981] 0 ends under 5.0 ps of hold at the fast corner, 0 to mend
   route: cells 239388 area 35496 um2 wns 0.5 ps tns 0.0 ps hold 5.3 ps skew 457.6 ps
   route: 0 router violations
   added 178, removed 0, resized 222, moved 32 (1% of the start's cells is 2398)

.. list-table::
   :header-rows: 1

   * - figure
     - route-18
     - copied cones on route-17
     - own patch on route-18
   * - setup at SS, routed stage report
     - +0.5 ps
     - +0.6 ps
     - +0.5 ps
   * - hold at FF
     - +5.3 ps
     - +5.3 ps
     - +5.3 ps
   * - router violations
     - 0
     - 0
     - 0
   * - cells added, removed, resized, moved
     -
     - 519, 252, 92, 21
     - 178, 0, 222, 32
   * - worst register clock pin slew at TT
     - 50.2 ps
     -
     - 50.2 ps

Of the 178 cells added, the patch gives 116 gates that stay as synthesized and the 10 flops. The
rest come from the sizing on placement estimates:

- 29 gates (``remap*``) that rebuild 18 of the patch's gates for speed,
- 21 buffers (``rebuffer*``): 14 on the patch's own nets (7 of them on one net that reaches all ten
  slots), 5 on the bound D nets of request and tag flops, and 2 each on the QN nets of credit counts
  and contributors, which now also cross to the patch,
- 2 buffers for slew (``load_slew*``).

The layout read -111.5 ps after the incremental route. The repair on the extracted layout closed
that in three rounds without adding a cell: it resized 196 cells, 149 of them to another threshold
voltage. The hold stage found nothing to mend. No start cell was removed, and the 32 moved cells
made room for new and resized ones in the legalization.

``make eco-scan-sim REV=1`` shifts through all 40 chains in 1,191 cycles, the new flops included.
``signoff run signoff/sorapiss_ilf_rev1.toml --only frozen,goals,equiv,slack`` did not finish in one
run here, since a full sign-off of the base shared the machine and the memory. Its checks were run
in parts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - pass, 5 of 5 items (ports, pins, outline, clock tree with the ten mask flops excepted)
   * - goals
     - cells added 178 (at most 300) and cells moved 32 (at most 2,398) pass; the bench and die area
       goals need the checks that were not run
   * - equiv
     - pass, 6 of 6 items, against the revision's netlist with ``scan_en`` at 0
   * - slack, func (from the check's reports)
     - setup +4.2 ps at SS, +115.2 at TT, +165.4 at FF; hold +10.4 ps at SS, +6.0 at TT, -2.9 at FF
   * - slack, shift
     - setup and hold met at SS; TT not reached, so the check gave no verdict

The two hold misses at FF are link inputs (``ing1_data[75]`` to ``u_ingress.port_data[203]``, -2.9
ps, and ``ing5_data[105]`` to ``port_data[745]``, -1.5 ps). No cell of these paths or of their clock
branches is in the change lists, and the routed stage report and the hold stage read them above
their 5 ps margin. Whether the base's own sign-off reads the same misses was not checked.

``make eco-equiv REV=1`` ended without an answer after 11 minutes, as on route-14. The prover found
no relation between the registers and named suspects in ``u_egress`` and ``u_egress.u_aw_slice``,
which the revision does not touch. With the base's synthesis hints alone and a 25-minute budget it
ended the same way after 22 minutes, with the same suspects. A run with the resets named was cut
short and is not counted. The sign-off's register-by-register check above passes, and
``make eco-compare REV=1`` proves the next state of the 38 changed registers (the ten mask flops and
the 28 issue registers behind the cut pins) equal to the revision's netlist by SAT, cut at registers:

.. code-block:: text

   eco_compare: 0 endpoints differ, 0 missing from the layout
   eco_cone_proof: 38 registers, 685 leaves, 1534 and 1708 cells: proved equal

The same stage on route-20 before the mends adds 165 cells and moves 29, with setup
+1.8 ps, hold +5.1 ps, 0 router violations and the scan shift through all 40 chains. On route-20 a
hold buffer sits between a request flop and the scan input that follows it. The first run moved
that buffer onto the patch output with the pick's loads, and chain 25 then stopped at the patch's
OR gate in the shift simulation. The cut now leaves such buffers on the register's output, which
changes nothing on route-18.

Two earlier runs of this patch show why the sizing is held to the patch. Repaired against every
endpoint on placement estimates, it added 255 buffers (416 cells in all), most of them on the
start's strip and request logic ahead of the bound D pins. Without a setup repair before routing,
the credit path read -529 ps routed (an inverter of the patch driving ten slots across the
scheduler), and the repair on the extracted layout did not gain on it.

Revision 1 on route-16
^^^^^^^^^^^^^^^^^^^^^^

The new base keeps the 80 ``u_scheduler.contributors`` registers through the floorplan
(``flow/keep_registers.tcl``), so the stage on route-16 adds only the ten ``slot_low`` flops and the
changed cones. Synthesis of the revision rebuilds the issue pick, and 28 of the 48 changed ends take
their whole cone from the revision's netlist.

.. code-block:: text

   eco_cones: 10 registers added, 0 removed, 48 endpoints changed, 397 cells copied, 10 new flops
   [INFO FLW-0947] 407 cells added, 1155 nets touched
   eco route: 0 router violations
   route: cells 239478 area 35502 um2 wns 0.5 ps tns 0.0 ps hold 5.3 ps skew 457.4 ps
   added 523, removed 252, resized 148, moved 498 (1% of the start's cells is 2398)
   scan shift: PASS, 40 chains over 1190 cycles

The repair on the extracted layout also mended the base's failing link inputs, so revision 1 reads
+0.5 ps where route-16 read -11.1 ps. The 523 cells added still exceed the 300 allowed: 407 come
from the patch and the rest from sizing and repair. Copying only the logic past the points where the
two netlists part (``ECO_CONES_ARGS=--cut-points``) adds fewer cells but kept the old pick's long
paths on route-14 (445 ps short), so the revision's own structure of the pick is what costs the
cells. This stays open.

On route-17, the base with its own repair stage after routing, the same stage gave:

.. code-block:: text

   route: cells 239476 area 35502 um2 wns 0.6 ps tns 0.0 ps hold 5.3 ps skew 457.2 ps
   route: 0 router violations
   added 519, removed 252, resized 92, moved 21 (1% of the start's cells is 2398)
   scan shift: PASS, 40 chains over 1190 cycles

``signoff run signoff/sorapiss_ilf_rev1.toml --only frozen,goals`` on route-16's revision passed
frozen (5 of 5 items) and failed the goal on cells added (523, at most 300); cells moved passed. The
goals of the bench and the die area need the rest of the sign-off, which was not run.

Revision 1 on route-14
^^^^^^^^^^^^^^^^^^^^^^

Route-14's layout lacked the 80 ``u_scheduler.contributors`` registers. The RTL keeps them for this
revision, and synthesis keeps them, but the floorplan stage removed them as unread ("Removed 250
unused instances"). Revision 1 reads them, so the stage added them back with their cones.

.. list-table::
   :header-rows: 1

   * - figure
     - route-14
     - revision 1
   * - setup at SS, routed stage report
     - +1.3 ps
     - +1.6 ps
   * - hold at FF
     - +3.2 ps
     - +5.3 ps
   * - router violations
     - 0
     - 0
   * - new flops
     -
     - 90 (10 ``slot_low``, 80 ``contributors``)
   * - cells added, removed, resized, moved
     -
     - 1,084, 307, 220, 686 (limits 300 added, 2,317 moved)
   * - scan shift
     - pass
     - pass, 40 chains

Of the 1,084 cells added, 717 come from the patch (627 copied gates and 90 flops) and the rest from
sizing and repair. The clock tree stays as it was apart from the 90 new sinks.

``signoff run signoff/sorapiss_ilf_rev1.toml --only frozen,equiv,slack`` passes all three: frozen
(ports, pins, outline and clock tree, the new flops excepted), equiv against the revision's netlist
(42,782 registers), and slack at every corner (setup +6.2 ps at SS, hold +5.4 ps at FF). The goals
were not run with it. Cells added miss their bound at 1,084, and cells moved meet theirs at 686.
The sign-off's ``[frozen]`` has no item for macros, so they are not in ``keep``, and the change
lists show no SRAM moved or resized. The prover of
``make eco-equiv`` against the revision's RTL ended without an answer after 14 minutes (no relation
found between the registers, suspects in ``u_egress.u_aw_slice``), while the SAT proof of the 119
changed cones in ``make eco-compare`` and the sign-off's register-by-register check both pass.

Revision 2: filter clock gate for ALF-off pictures
--------------------------------------------------

``CTRL.ALF_GATE`` (bit 8, reset 0) adds one term to the enable of the lanes' gate, ``u_lane_gate``. In the base that gate clocks only the filter arithmetic of luma, chroma and CCALF, and everything that an ALF-off sample passes through is on the pass-through gate beside it (``spec.rst``, Back-half clock gates). Closing the lanes' gate therefore leaves the output of ALF-off pictures as it is. The enable and the timing of the bit are in ``spec.rst`` and ``interface.rst``.

The term is ``alf_live | !ALF_GATE`` and acts per segment. ``alf_live`` is high while a segment of an ALF-on picture is offered, held in a segment set or in the chroma path, or while a luma lane holds a block with its filter on. The lane flag covers a block that finishes after the block marked last in its segment, which the set alone would not.

The patch adds the ``ALF_GATE`` flop in ``ilf_core_regs`` with its port through the top, the term in ``ilf_back``, and a ``filtering`` output of each luma lane that ORs its stage valids without the bypass flag. No clock gate is added and no register changes its clock, so the ECO is one flop and about 45 gates on existing leaves.

.. literalinclude:: ../eco/rev2/rtl.patch
   :language: diff

The bench keeps the runs of revision 1 and changes three of them. ``corners`` runs the case ``twopics_back`` (an ALF-off picture followed by an ALF-on one, from ``model/gen_cases.py``) with the bit set, ``twopics`` (ALF-on, then ALF-off) changes the bit while each picture is in the lanes, and ``rst_core`` runs with the bit set. Both two-picture runs check that the first luma write of the second picture follows the last of the first within 40 cycles, so that segments of both pictures were in the back end together. The corners case itself runs in the base bench.

``tb/gate_probe.sv`` is bound into ``ilf_back`` for a simulator run outside the sign-off bench. It
counts the cycles in which the lanes' gate is closed, and prints the first cycle in which it is
closed while an ALF-on segment or a filtered block is in the back end. ``make eco-gate-probe REV=2``
builds the revision's bench with the probe and runs it four times. It fails a run that fails the
bench or closes the gate on ALF-on work, a run with the bit clear in which the lanes' gate closes
while the pass-through gate is open, and a run with the bit set or switched in which the gate never
closes while ALF-off segments are alone in the back end. CI runs the target, which takes about a
minute.

.. list-table::
   :header-rows: 1

   * - run
     - ALF-off alone in the back end
     - lanes' gate closed then
     - ALF-on in the back end
     - gate closed then
   * - ``twopics``, bit clear
     - 4,096
     - 0
     - 4,160
     - 0
   * - ``twopics``, bit switched
     - 4,096
     - 2,207
     - 4,160
     - 0
   * - ``twopics``, bit set
     - 4,096
     - 4,095
     - 4,160
     - 0
   * - ``corners`` on ``twopics_back``, bit set
     - 3,169
     - 2,510
     - 5,151
     - 0

Every run passed with its output equal to the case. On copies of the RTL in ``build/mut`` the target
fails as follows (``make eco-gate-probe REV=2 ECO_RTL_DIR=...``):

.. list-table::
   :header-rows: 1

   * - enable of ``u_lane_gate``
     - result
   * - ``... && !alf_gate`` (``alf_live`` dropped)
     - the three runs with the bit set or switched fail. The probe reports the gate closed on ALF-on
       work at 3,060 ns (11,078 ns in ``back_set``), ahead of the bench's first wrong sample at
       3,090 ns (11,115 ns). The run with the bit clear passes.
   * - ``... && (alf_live || alf_gate)`` (the bit inverted)
     - the output is right in every run, but the target fails three of them. With the bit clear the
       gate is closed for 4,105 cycles, and with it set in ``twopics`` and ``back_set`` it never
       closes on ALF-off segments.

Power
^^^^^

``make eco-power REV=2`` takes the base's windows of the workload run (idle, 300 cycles, and busy,
1,000 cycles) and adds 1,000 cycles of the ALF-off picture of the twopics run, from 300 cycles after
its first luma write. Each window is run with the bit clear and set, its activity is put on a routed
database at the typical corner as ``make idle-power`` does, and the target writes
``build/eco/rev2/power/power.txt``. It then applies the 15% idle limit to the windows with the bit
clear. The database is ``ECO_POWER_ODB``, by default the revision's own routed one, which has not
been built yet. We tried the target with the revision 2 bench on two routed databases of the base,
route-18 and route-19 (``runs/closure2.rst``):

.. code-block:: text

   make eco-power REV=2 ECO_POWER_ODB=<base>/results/asap7/sorapiss_ilf/base/5_route.odb ECO_POWER_DIR=build/eco/rev2/power_base

.. list-table::
   :header-rows: 1

   * - window, standard cells at TT
     - route-18, bit clear
     - route-18, bit set
     - route-19, bit clear
     - route-19, bit set
   * - idle
     - 14.783 mW
     - 14.783 mW
     - 15.269 mW
     - 15.269 mW
   * - workload, busy
     - 132.885 mW
     - 132.885 mW
     - 131.146 mW
     - 131.146 mW
   * - ALF-off picture
     - 108.195 mW
     - 87.212 mW
     - 107.896 mW
     - 87.088 mW
   * - idle / busy
     - 0.111
     - 0.111
     - 0.116
     - 0.116

Route-18 is route-17 with one clock-pin buffer, and its idle and busy windows repeat route-17's
figures of ``make idle-power`` (14.780 and 132.882 mW) to within 0.003 mW. The idle limit holds with
the bit clear on both. The base layouts have no ``ALF_GATE`` flop or term, so only the activity
comes from revision 2. The revision changes nothing but the enable of the lanes' gate, so the 19%
drop in the ALF-off picture is what the bit should save there. The workload is ALF-on throughout,
and in the idle gap the base's enable has already closed the lanes' gate, so neither changes with
the bit.
