Late changes
============

Two functional changes arrive after netlist freeze. Each ships as a revision of its own, built as an
ECO on the routed database of the revision before it: revision 1 on the routed base, revision 2 on
the routed revision 1. The base RTL in ``rtl/`` stays as it is, so that ``make`` rebuilds the base
database. A revision's RTL and bench changes are unified diffs under ``eco/revN/``, which
``make eco-sources REV=N`` applies in turn to a copy of the sources in ``build/eco/revN``.
``make eco-bench REV=N`` runs the revision's bench from ``eco/revN/design.json``.

Status
------

.. list-table::
   :header-rows: 1

   * - item
     - revision 1 (arbitration)
     - revision 2 (clock gating)
   * - RTL patch
     - done, ``eco/rev1/rtl.patch``
     - done, ``eco/rev2/rtl.patch``
   * - bench patch and design description
     - done, 12 runs pass (the base's second window pass, for a picture of tag 1, is left out: the
       credit-order passes that follow it stall)
     - done, 12 runs pass with the bit set, clear and switched, and across ALF-on and ALF-off pictures in both orders
   * - patch onto the routed database
     - ``make eco REV=1``, run on route-14 and on the new base's route-16 and route-17 (below)
     - the same stage, not run
   * - sign-off configuration with ``[frozen]``
     - ``signoff/sorapiss_ilf_rev1.toml``
     - not written
   * - cells added and moved
     - on route-17: 519 added (over the 300 allowed) and 21 moved (2,398 allowed); on route-16: 523
       and 498; on route-14: 1,084 and 686
     - not measured (one flop and about 45 gates by count in the RTL)
   * - power with and without ``CTRL.ALF_GATE``
     - not applicable
     - not measured

Neither revision is signed off. Both wait for the base revision to close (README).

Revision 1: low-credit issue
----------------------------

The base scheduler issues the oldest ready segment. Revision 1 first serves the oldest ready segment
that a core with two or fewer free export credits feeds, and otherwise the oldest ready segment. The
rule, its ties, the picture order and the starvation bound are in ``spec.rst`` (Revision 1:
low-credit issue). The change is a qualifier on the scheduler's request vector ahead of the
age-ordered pick, with ten new flops that hold each slot's low-credit flag.

.. literalinclude:: ../eco/rev1/rtl.patch
   :language: diff

Synthesized alone at 740.7 ps, the scheduler grows from 4,630 to 4,781 cells (935 to 945 registers),
and its issue pick from 638 to 683 ps. The bench adds directed runs at 2, 4 and 8 credits with a core
held low, an order check on the first write of each segment (it fails on the base RTL at 4 and 8
credits), a starvation check at 15 passes, and the design review's slot cases at 4 credits.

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
       gates is taken from it
   * - ``eco-patch``
     - the patch in the database, the old cones swept, new flops on the clock leaf and in the chain
       of their nearest neighbour, only new cells placed, then the new cells sized and buffered
       with every other cell held (``flow/eco_patch.tcl``, ``tools/eco_sizing.tcl``)
   * - ``eco-route``
     - incremental global route of the touched nets and detailed route (``flow/eco_route.tcl``)
   * - ``eco``
     - repair on the extracted layout with the clock tree locked, the hold stage of the base, the
       routed stage report, fill, GDS, and the lists of cells added, removed, resized and moved
       against the start and the base (``build/eco/revN/flow/reports/changes_*``)
   * - ``eco-compare``, ``eco-equiv``, ``eco-scan-sim``
     - the patched netlist against the revision's by simulation and by proof, and the scan shift

Registers pair by their RTL name. Synthesis appends the kind of flop it inferred (``$_SDFFE_PP0P_``),
and that part changes with unrelated edits. By default every changed register takes the revision's
whole cone. ``ECO_CONES_ARGS=--cut-points`` keeps the old logic after a change and rewires it where it
parts from the revision. It copies fewer cells, but in revision 1 the old pick logic then lay behind
the new qualifier and setup missed by 445 ps, and the cut points rest on the simulation alone.

A layout net is reused only where it has the same structure as the revision's net, with sizes,
buffers and inverter pairs left out. An earlier version reused any net whose simulated patterns
matched, and the sign-off's equivalence check then found 28 issue registers of revision 1 that
differed on rare inputs the patterns had missed.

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

``tb/gate_probe.sv`` is bound into ``ilf_back`` for a simulator run outside the sign-off bench. It counts the cycles in which the lanes' gate is closed and fails if it is closed while an ALF-on segment or a filtered block is in the back end:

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
     - 4,157
     - 0
   * - ``twopics``, bit switched
     - 4,096
     - 2,207
     - 4,157
     - 0
   * - ``twopics``, bit set
     - 4,096
     - 4,095
     - 4,157
     - 0
   * - ``corners`` on ``twopics_back``, bit set
     - 3,163
     - 2,533
     - 5,151
     - 0

Every run passed with its output equal to the case.
