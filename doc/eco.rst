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
     - done, 12 runs pass
     - done, 12 runs pass with the bit set, clear and switched, and across ALF-on and ALF-off pictures in both orders
   * - patch onto the routed database
     - not written
     - not written
   * - sign-off configuration with ``[frozen]``
     - not written
     - not written
   * - cells added and moved
     - not measured (the scheduler alone synthesizes to 151 more cells)
     - not measured alone (one flop and about 45 gates by count, nothing moved)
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
