Design review
=============

The architecture plan was reviewed against the requirements alone before design work started. The review worked concrete cases through the plan in three passes (ordinary operation, limits and mode changes, budgets) and reported only faults that it could show with a failing case. All findings held, and the plan was changed as listed. No requirement was relaxed.

The covering tests are the testbench runs of ``verification.rst`` (``+test=NAME``) with their directed cases, the Murphi model of the link and slot protocol that ``make model`` runs (``model/murphi/link_slot.m``), and sign-off checks.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With output rows aligned to the CTU, a segment's windows reached into the next segment of its strip. A core far ahead filled all slots with younger segments, the slow core's older segments found none, and slot allocation deadlocked.
     - high
     - Output rows shifted back so that a segment needs only itself and older segments. Slots held back for the oldest unreleased segments in export order (three since S6).
     - ``link_slot.m`` (all interleavings of four cores), ``+test=skew``
   * - R2
     - A single coefficient-copy select, switched at picture start, gave the last segments of picture N the coefficients of picture N+1 while both were in flight. The clock-gating revision could also close the lanes' gate with blocks of an ALF-on picture inside.
     - high
     - A picture tag on each segment selects its coefficient copy and ALF-off flag. At most two pictures in flight, and a copy is freed only when its picture's last block has left the lanes. The gate term closes only while no ALF-on block is issued or in the lanes.
     - ``link_slot.m`` (copy of each picture at issue), ``+test=twopics``. The gate term has no run yet.
   * - R3
     - A reset of the core domain alone left the cores holding credits for FIFO entries that no longer existed. A late change of credit depth would also have cost about a thousand flops.
     - high
     - Export ports reset with ``rst_core_n``, credits withheld in reset and granted again from ``LINK_EN``. FIFOs built for 8 entries, with the granted count in ``CREDIT_INIT``.
     - ``+test=rst_core``
   * - R4
     - A reset of one clock domain alone broke the register handshake. The other end could see a stale acknowledge, repeat an access, or perform one with the reset address.
     - high
     - Each reset reaches the other domain through its own synchronizer, both handshake ends are cleared on either reset, and ``reg_ack`` for core addresses waits until the core domain is out of reset.
     - ``+test=rst_reg``, ``+test=rst_min``
   * - R5
     - A reset of the core domain alone left an AXI burst open in the fabric, so later data was paired with the wrong address and the fabric hung.
     - high
     - The AXI slice drains before it resets. It starts no new write, completes the started ones (with zero strobes where no data was sent) and collects all B responses.
     - ``+test=rst_core`` (mid-burst under W back-pressure), ``+test=rst_min``
   * - R6
     - The SAO-output double buffer held the first segment of a burst until SAO had filled a whole set, so its first write came near cycle 165. The latency table also left out the SAO input rows, the read-mux registers and beat assembly.
     - high
     - Lanes follow SAO inside one set, reading each bank at most one cycle in four while SAO writes through short queues. Half-beat egress, luma banks beside SAO, and a latency table recounted with written margin in ``spec.rst``.
     - the latency phase of ``+test=horiz`` (``segment_latency``, 54 cycles over every kind and bank), ``+test=workload`` (``workload_latency``, 53 cycles), sign-off ``goals``
   * - R7
     - Horizontal segments needed 16 writes per filtered band row, 16 cycles a block, and their first full beat came near cycle 87.
     - high
     - Two-block transpose buffer and 128-bit half beats, with horizontal segments scanned in block pairs along the boundary.
     - ``+test=horiz``, ``+test=workload`` (``cycles_per_block``)
   * - R8
     - The strip carry lost the predecessor's SAO and ALF parameters and had no room for chroma rows, so the first rows of each segment took wrong offsets and classes.
     - high
     - The carry holds the predecessor's deblocked luma and chroma rows and its parameter words, in the two carry banks.
     - ``+test=horiz``, ``+test=corners``
   * - R9
     - The IR budget left out the SRAM clock power. The macro Liberty charges 1.345 pJ on every clock edge, 3.6 mW a macro at 1.35 GHz beyond the stated figures, which put the pre-SAO wall near 3 W/mm2 and the drop limit out of reach.
     - high
     - Each SRAM wrapper gates its macro clock with ``ce``. The grid is sized for Liberty power plus the stated macro figures, with the bump positions as supply sources.
     - sign-off ``power`` and ``ir`` on the routed layout
   * - R10
     - A picture whose slices use all eight APS ids needed 280 coefficient words, more than one 256-word macro holds.
     - high
     - Fixed filters and class maps moved to a constant table in logic, chroma filters packed two a word and CCALF filters four a word, so a copy fits one macro.
     - ``+test=aps``

The review found no fault in the band depths, the four-tile corner wait, the segments at the picture top and bottom, the outline and macro columns at 55% utilization, the pin counts, the one-cycle coefficient read at the slow corner, the port budgets, SRAM input hold at the fast corner with the early clock tap, or the locked limits.

Second review
-------------

A second review read the plan as fixed above and found six more cases. These were found on paper, and nothing was run for them before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the chroma output of a horizontal segment along -2 to 61, the 5x5 filter at 61 needs SAO output at 63, whose edge offset reads deblocked chroma at 64 in the next segment. Padding gives wrong chroma at each join, and waiting would make a segment depend on a younger one. Vertical segments are safe behind the ALF virtual boundary.
     - high
     - Chroma output of horizontal segments shifted by 3 (along -3 to 60), and the horizontal carry holds chroma along -6 to -1 (``spec.rst``, Output rows and the carry).
     - ``+test=horiz``, ``+test=corners`` (chroma at each segment join)
   * - S2
     - From a random power-up state the AXI slice can count outstanding writes that the fabric did not see. The drain then waits for responses that do not come, and the power-on reset does not end.
     - high
     - A third reset input, ``rst_fabric_n``, asserted with the fabric's reset and at power-up, clears the slice at once. ``rst_core_n`` keeps the drain.
     - ``+test=rst_min`` (power-up from a random start), sign-off ``gatesim`` (random starts)
   * - S3
     - SAO runs ahead of the lanes and a slot is released at SAO's last read, so the next segment's parameter words can overwrite the ALF parameters that the lanes are still using.
     - high
     - The segment's SAO and ALF parameter words travel with its descriptor into the back end, and the lanes never read the parameter store.
     - ``link_slot.m`` (parameters at the end of the lanes), ``+test=skew`` (released slot reused with other ALF parameters)
   * - S4
     - The credit grant right after ``rst_core_n`` can reach a core whose export port is still in reset. Those credits are lost and the link runs short for good.
     - high
     - ``LINK_EN`` bits, cleared by the core-domain reset, start each link's grant. Software sets them after ``CREDIT_INIT`` and after the core's port has left reset.
     - ``+test=rst_core`` (core leaves reset late, no credit before ``LINK_EN``)
   * - S5
     - The asynchronous assertion of ``rst_core_n`` reached AXI drain logic that keeps running, so its flops could see the assertion on different edges and start the drain from an inconsistent state.
     - medium
     - The drain starts from ``drain_req``, which is ``rst_core_n`` through a plain two-flop synchronizer on both edges, so all drain flops see it on the same edge.
     - ``+test=rst_core`` (reset in the cycle an AW issues), ``+test=rst_min``, sign-off ``crossings``
   * - S6
     - With one reserved slot and two tile rows, the lower cores' horizontal-segment sides fill the unreserved slots early. The older vertical segments of the upper tiles then pass one at a time through the reserved slot, which cannot be filled and read at once, giving about 6 cycles a block.
     - medium
     - Three slots reserved for the oldest unreleased segments in export order (``spec.rst``, Scheduler).
     - ``+test=workload`` (two tile rows starting together), ``+test=skew``, ``link_slot.m``

S5 and S6 are rated medium. S5 needs the reset edge to land in a narrow window, and ``rst_fabric_n`` recovers from it. S6 costs throughput but gives correct output.

Third review
------------

After the first closure round the segment latency stood at 83 cycles, and the clock-gating revision
could not be made on the base's gate structure. The proposed base changes (a back half at one beat a
cycle, and the filter lanes' gate split from the pass-through) were reviewed for failing cases against
the requirements, the specification and the latency trace. The findings below were taken into the
design before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - id
     - failing case
     - fix
     - covered by
   * - R11
     - Parameter reads at allocation return the slot's previous occupant, because a side's parameter
       words follow its header. Reads at the first side's completion break the four-core wait at a
       corner.
     - Parameter reads stay after issue, which needs both sides delivered and the predecessor
       streamed. An earlier start was not built.
     - ``+test=horiz`` latency phase (corner segments in every slot), ``+test=skew`` (slot reused
       with other parameters), ``+test=corners``
   * - R12
     - Keeping the carry rows' SAO output from the predecessor fails at every join, since SAO of row
       -1 needs row 0 and a vertical predecessor never computes its last rows.
     - Carry rows are streamed as deblocked rows, at the new rate.
     - ``+test=horiz``, ``+test=corners`` (chroma and luma at each segment join)
   * - R13
     - One 256x64 macro cannot give a beat a cycle, since a chroma row needs four words every two
       luma beats, and lane reads starve SAO's one-entry write queues at the head of a burst.
     - Chroma bands spread by side pair (side 1 in the next bank), and the block columns hold their
       reads of the set that SAO is writing while SAO offers a row.
     - ``+test=horiz`` latency by kind in every slot (54 cycles at most), rate in ``+test=workload``,
       ``skew`` and ``backpressure`` (7.985, 8.002, 8.000)
   * - R14
     - 57 is reached only with a single-group first write, and the output queue, egress and the
       egress gate's wake cost about 8 cycles. Splitting a block across lanes is off the worst path.
     - The first horizontal chroma group leaves alone at the head of a burst, an empty output queue
       is bypassed, and the SAO and egress gates open from issue. No block is split.
     - ``+test=horiz`` latency phase (first segment after idle), ``+test=workload``
   * - R15
     - With the classifier and the order's handshakes behind the filter gate, an ALF-off block is
       never decided once the gate closes, and a bit captured at a picture boundary is wrong with
       two pictures in flight.
     - The classifier, the block order and every handshake are on the pass-through gate. The
       revision's term is per segment (``alf_live``).
     - revision 2 bench (``make eco-bench REV=2``): ALF-on to ALF-off and back with no gap, two
       pictures in flight
   * - R16
     - Removing the scheduler's request register leaves the arbitration revision's pick no timing
       room.
     - The request register stays, and the cycles come from the ingress instead.
     - the arbitration revision's routed timing (not yet run)

The note of the new path was then reviewed once more, with the RTL read only to build cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - id
     - failing case
     - fix
     - covered by
   * - N1
     - The latency by kind was a hand count, and a figure over 57 failed no run.
     - The directed run measures each kind in every slot it reaches and fails over 57.
     - ``+test=horiz +latency_limit=57``
   * - N2
     - A chroma group bypassing the output queue could overwrite a luma block held by W
       back-pressure.
     - The bypass takes the block register only when it is empty or taken in that cycle.
     - ``+test=backpressure`` (every byte and strobe checked)
   * - N3
     - The first group goes alone only when the egress is idle, so the half-beat count of a middle
       horizontal segment depends on timing, and up to three writes reach one half beat.
     - The specification gives both counts, and the interface allows up to three writes with
       disjoint strobes to one half beat, in any order.
     - ``+test=horiz``, ``+test=workload`` (every byte and strobe checked)
   * - N4
     - Holding every column read while SAO offers a row stalls the lanes of segment N while SAO
       writes segment N+1.
     - Only the reads of the set that SAO writes are held.
     - ``+test=backpressure`` rate (8.010 to 8.021 before, 8.000 after)
   * - N5
     - Opening the gates from issue left revision 2's filter enable without that term.
     - The early opening comes through ``sao_busy``, which the revision's enable follows.
     - ``make eco-bench REV=2``
   * - N6
     - The latency table did not account for every saving, and the horizontal figure holds only
       because the chroma lanes skip the masked row -4.
     - Tables per kind of segment, traced, with the masked row stated.
     - ``+test=horiz`` latency phase
   * - N7
     - Both sides' parameter words cannot be read in one cycle of a single-port store.
     - The text reads side 1 in the second step, as the RTL does.
     - ``+test=corners``, ``+test=skew``
   * - N8
     - A parameter prefetch once the predecessor has streamed can read stale words at a corner.
     - Not built. The condition is written as both sides' words written and the predecessor
       streamed.
     - none needed
   * - N9
     - A side completed on the pop of its last word could issue before that word reaches its bank.
     - Assertions at issue that no word of the issued slot is still waiting in the ingress.
     - every run (immediate assertions in the band store, which the simulator checks)

Revision 1 review
-----------------

Revision 1 was first built with the low-credit qualifier ahead of the age-ordered pick. Its ECO then
rebuilt the pick, and the cells added went over the bound. The new form keeps the qualifier off the
pick path: the qualifier's mask is computed a cycle ahead from the next state of the registers that it
reads and held in ten flops, and the pick sees ``request & mask`` in place of ``request``. The form
and the requirements alone were reviewed before the RTL, with cases worked by hand and two small
models (every flag vector of four and five slots, and both forms in lockstep over about 1.4 million
cycles at every granted count from 1 to 8).

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - id
     - failing case
     - fix
     - covered by
   * - V1
     - The form named the D inputs of the tag and ``oldest_tag`` registers as their next state. A
       register that loads only on allocation, or one behind an inferred clock gate, has the header
       bus or its own complement there. With a ready slot of the oldest picture and a low ready slot
       of the younger one, the mask then admits only the younger slot, which breaks the picture order.
     - The revision writes each next state as an expression (``tag_next`` is the header's tag on
       allocation and the present tag otherwise, ``oldest_tag_next`` flips on the end of the oldest
       picture). The patch reads the D pins of those registers in the layout, which carry the next
       state because synthesis infers no clock gate there and every such register is a plain flop
       behind its feedback multiplexer.
     - ``make eco-form-check REV=1`` (sequential proof of the new form against the first from
       reset), the sign-off's ``equiv`` on the ECO's netlist
   * - V2
     - The form said that the mask holds what the ``slot_low`` flags held. It does not: with no
       ready segment, or only segments that are not low, the mask is all ones whatever the flags
       are. A check that counts issues made because a segment was low cannot read it from the mask,
       and no flop of the new form corresponds to ``slot_low`` in an equivalence check against the
       first form.
     - The specification and ``eco.rst`` describe the mask as the qualifier's result. The new form
       is compared with the first form by simulation of both side by side, and the ECO's netlist
       with the new form's RTL by proof.
     - ``make eco-form-check REV=1``
   * - V3
     - The planned assertion, no issue in two cycles running, holds by construction in every form
       and cannot see a wrong mask.
     - Two more assertions in the revision's bench: the qualified set equals the qualifier's formula
       on the present state every cycle, and the qualified set is never empty while a segment is
       ready (R1).
     - ``make eco-white-box REV=1`` (``ilf_mask_check`` and ``ilf_issue_check`` over the 12 runs);
       each fails on a copy of the RTL with the fault put in (``doc/eco.rst``)

The review found no fault in a credit crossing the threshold in the cycle of a take or the cycle
before, a segment made ready in the cycle before a take, the pick changing under back-pressure, both
pictures in flight with ``oldest_tag`` changing in a take cycle, a reset of either domain, the
starvation bound of 15 (at most 12 in its lockstep model) or R1. It noted that the issued register's next state, and
not its present value, must feed the mask: with the present value a take of the only low segment
leaves the qualified set empty for a cycle, and the next segment issues a cycle late.
