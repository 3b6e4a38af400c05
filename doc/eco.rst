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
     - done, ``eco/rev2/rtl.patch``, but see the open point below
   * - bench patch and design description
     - done, 12 runs pass
     - done, 12 runs pass with the bit set, clear and switched
   * - patch onto the routed database
     - not written
     - not written
   * - sign-off configuration with ``[frozen]``
     - not written
     - not written
   * - cells added and moved
     - not measured (the scheduler alone synthesizes to 151 more cells)
     - not measured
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

``CTRL.ALF_GATE`` (bit 8, reset 0) adds a term to the enable of the filter lanes' clock so that it
also closes for pictures with ALF disabled. The enable and the timing of the bit are in
``spec.rst`` and ``interface.rst``.

The RTL was read for the ALF-off pass-through. Every sample of an ALF-off picture passes through
registers on the lanes' gated clock: the segment sets, the SAO-output banks, the block columns and
classifier, the block order, the full lane pipelines (luma adds an offset of 0, chroma runs with its
filter flags clear), group assembly and the output queue. Closing the lanes' root gate itself would
therefore stop the output of ALF-off pictures.

The revision 2 patch keeps the pass-through on the lanes' gate and moves the filter arithmetic (luma
taps, coefficients, clips, products and partial sums, the chroma and CCALF arithmetic) onto a new gate
beside it, whose enable carries the new term. It adds one clock gate, two flops and about ten gates of
logic.

.. literalinclude:: ../eco/rev2/rtl.patch
   :language: diff

Open point: in the routed base the arithmetic registers (about 5,000 flops) share clock leaves with
the pass-through registers under the lanes' gate. Moving them to a new gate changes the clock tree
below the lanes' gate, which the frozen clock tree of the ECO rules does not allow, and it cannot be
done with new flops on existing leaves alone. The ECO needs either a relaxed ``[frozen]`` clock entry
with its reason, or a different RTL change that keeps the pass-through clocked while the root gate
closes, within 300 cells. This is not settled.
