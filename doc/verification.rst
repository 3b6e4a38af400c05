Verification plan
=================

The reference model in ``model/`` implements ``spec.rst``. It runs SAO, ALF and CCALF on whole pictures, extracts what the stitcher must write, and writes the stimulus and the expected frame-buffer contents of each testbench case into ``tests/cases/``. The self-checking testbench in ``tb/`` drives the links and the register port from those files, models the AXI fabric and memory, and compares.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` made by ``model/gen_cases.py``. All numbers are hexadecimal, one item a line, with no comments.

.. list-table::
   :header-rows: 1

   * - file
     - lines
   * - ``regs.hex``
     - register writes in order, 48 bits each: address in bits 47:32, data in bits 31:0
   * - ``link0.hex`` to ``link7.hex``
     - the words that core ``k`` exports, in order, 128 bits each
   * - ``counts.hex``
     - 9 lines of 32 bits: the word count of links 0 to 7, then the number of lines in ``expect.hex``
   * - ``expect.hex``
     - every byte pair that the stitcher must write, 56 bits each: byte address (even) in bits 55:16, 16-bit value in bits 15:0
   * - ``info.txt``
     - what the case holds, for people: picture size, tiles, segments, seed

``regs.hex`` configures the picture, loads the coefficient words that the case uses into their copies (``COEF_ADDR``, ``COEF_DATA0`` to ``COEF_DATA3``), marks the copies loaded, sets ``CTRL.RUN`` and finally ``LINK_EN``. A case with two pictures holds both in the link files, one after the other, with tags 0 and 1 and separate frame-buffer bases.

The testbench checks that every address of ``expect.hex`` is written with its value, that no other byte is written (strobes low for the rest), that every AXI write is a legal single-beat write with ``wlast``, and that every credit and word count adds up at the end.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``+test=smoke``
     - two tiles side by side, one picture
     - basic path
   * - ``+test=corners``
     - 2 x 2 tiles, random parameters, vertical and horizontal boundaries, four-tile corners
     - R8
   * - ``+test=horiz``
     - one column of tiles with horizontal boundaries, CTUs along a strip with different SAO types and ALF sets
     - R7, R8
   * - ``+test=aps``
     - slices referencing all eight APS ids, eight chroma alternatives and CCALF filters
     - R10
   * - ``+test=backpressure``
     - random AW and W back-pressure and late B responses
     - AXI order
   * - ``+test=skew``
     - one core far ahead, one stalled, credits of 1, full slot table; then, after a core reset, slots 0 to 6 filled by four cores and the three oldest segments in the reserved slots; then the ``strips`` case on all seven strips
     - R1, S6, slot and strip coverage
   * - ``+test=twopics``
     - two pictures in flight with a copy swap; the second with ALF off
     - R2
   * - ``+test=rst_core``
     - ``rst_core_n`` alone mid-traffic and mid-burst under W back-pressure, an access in the first cycle after; the picture is sent again
     - R3, R5
   * - ``+test=rst_reg``
     - ``rst_reg_n`` alone with a register access in flight in each cycle of the handshake
     - R4
   * - ``+test=rst_min``
     - the three resets at their minimum lengths, alone and together, at each cycle of a register transfer
     - resets
   * - ``+test=regs``
     - register map: reset values, read and write, W1C against a hardware set, a refused coefficient write
     - registers
   * - ``+test=workload``
     - bursts of segments with idle gaps; prints ``FIGURE cycles_per_block`` and ``FIGURE segment_latency``
     - throughput, latency, R6, power activity

Directed cases
--------------

Besides the review findings R1 to R10, these cases get a directed check inside the runs above:

.. list-table::
   :header-rows: 1

   * - case
     - check
     - run
   * - the last chroma columns of a horizontal segment next to the following segment
     - every chroma sample of horizontal segments, at every segment join, equals the model (the chroma shift of 3)
     - ``horiz``, ``corners``
   * - ``rst_fabric_n`` from an unknown AXI state
     - power-up with all three resets from a random start completes, and later traffic is whole
     - ``rst_min``
   * - ALF parameters of a released slot
     - with all slots full, a waiting segment with other ALF parameters takes the slot of a segment that the lanes still filter; the output still equals the model
     - ``skew``
   * - initial credits before the core leaves reset
     - the core model leaves reset some cycles after ``rst_core_n``; no credit pulse arrives before ``LINK_EN`` is set, and the granted count equals ``CREDIT_INIT``
     - ``rst_core``
   * - ``rst_core_n`` asserted in the cycle an AW is issued
     - every AW that the fabric accepts gets its W beat and its B is collected
     - ``rst_core``
   * - two tile rows starting together
     - the lower row's horizontal-segment sides arrive first; throughput is measured with the upper cores late
     - ``workload``

Figures
-------

- ``cycles_per_block``: clk_core cycles per luma 4x4 block over the sustained part of the bursts, from the first to the last W beat of each burst, divided by the burst's luma blocks.
- ``segment_latency``: clk_core cycles from the last band word of a segment at the pins to its first W beat, for the worst segment that found the stitcher idle, with the segment held in slot 9 (the farthest bank).

Mutants
-------

The sign-off command's mutant check runs in ``make test``. On the RTL of commit d90d2c7 the runs
caught 29 of 30 mutants drawn over all modules and 15 of 20 in control logic, against bars of 85% and
70% (the CI run of commit 23e81d0). The skew run's slot-fill pass (a horizontal segment in slot 6, the
oldest segments in the reserved slots 7 to 9) and its strips pass (the ``strips`` case, 21 vertical
segments on all seven strips) were added for four survivors of an earlier draw. These survive now:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - status
   * - 26
     - ``ilf_reset_sync.sv``, scan bypass of the register reset synchronizer stuck off
     - not reachable in function, because ``scan_mode`` is 0 outside test; the scan shift simulation
       is to cover it
   * - 99
     - ``ilf_scheduler.sv``, reservation window rule in ``d_allocate`` stuck true
     - not caught; the strips pass checks the rule, but no header beyond the window was looked up
       with more than three slots free (see the weakness below)
   * - 102
     - reset of the CCALF stage of chroma lane 0 stuck off
     - not caught; a run that checks CCALF output right after a core reset is to be added
   * - 105
     - ``ilf_scheduler.sv``, age update of slot 1 stuck on
     - not caught; it changes only which of two ready segments issues first, which the ports do not
       show
   * - 107
     - ``ilf_classifier_column.sv``, a term of column 0's pending-row count stuck at 0
     - not caught; the term looks redundant, which has not been proved
   * - 109
     - ``ilf_luma_lane.sv``, the load of lane 0's block parameters inverted
     - not caught; a run in which lane 0 starts a block with other parameters while one is still in
       flight is to be added

A probe for mutant 99 found a weakness. With one core held back, the stream stalls about four
segments past the oldest incomplete one: a segment is issued and stays in its stream while the
segment behind it waits for issue, and the slots fill before a later header reaches the window. The
cause has not been traced. It costs throughput with a stalled core and no function.

Writes to a slice at a variable position (``x[N*i +: N] <= v``) are written as loops over constant
slices. The mutant check simulates the design as Yosys reads and flattens it, and Verilator
misreads the shift that Yosys writes for such a slice once it is flattened, so the check's run with
no mutant failed before.
