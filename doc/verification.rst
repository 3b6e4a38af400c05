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

The testbench checks that every address of ``expect.hex`` is written with its value, that no other byte is written (strobes low for the rest), that every AXI write is a legal single-beat write with ``wlast``, and that every credit and word count adds up at the end. A wrong or unexpected write is reported with the plane, the picture position and the tag of its sample, for example ``Cb (61, 60) of tag 0``.

Model tests
-----------

``python3 -m pytest -q tests model`` runs the model's own tests in ``tests/model/``. Besides the single filters and the packing, ``test_reference.py`` holds a sample-by-sample form of H.266 clauses 8.8.5.2 to 8.8.5.7, written without the model's array helpers, with ``applyAlfLineBufBoundary`` derived as the clauses derive it. It is compared with the model on a 2 x 3 CTU picture and on the smoke layout, whose only CTU row is the bottom one. ``test_filters.py`` checks the tap offsets and rounding shifts of luma, chroma and CCALF at the virtual boundary of a bottom CTU row with a single spike each, and ``test_cases.py`` checks that every CTU of the smoke case has luma, Cb and Cr ALF and both CCALF filters on.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``+test=smoke``
     - two tiles side by side, one picture with every ALF and CCALF filter on; then, without a reset, four more pictures that switch between this geometry and that of the ``geometry`` case
     - basic path, virtual boundary of the bottom CTU row, geometry changes
   * - ``+test=corners``
     - 2 x 2 tiles, random parameters, vertical and horizontal boundaries, four-tile corners
     - R8
   * - ``+test=horiz``
     - one column of tiles with horizontal boundaries, CTUs along a strip with different SAO types and ALF sets; then six kinds of segment (first, middle and last of a strip, both orientations, a corner among them) of the ``workload`` and ``strips`` cases, each alone in every slot that the case allows; prints ``FIGURE segment_latency`` and takes ``+latency_limit=57``
     - R7, R8, latency by kind and bank
   * - ``+test=aps``
     - slices referencing all eight APS ids, eight chroma alternatives and CCALF filters; then, after a core reset, the picture again with AW ready at 70% and W ready at 15% (``+slow_w_ready=P``)
     - R10, classifier flush held by the row sum stage
   * - ``+test=backpressure``
     - random AW and W back-pressure and late B responses; then, after a core reset, the picture again with AW ready at 70% and W ready at 50%, which prints ``FIGURE backpressure_cycles_per_block``
     - AXI order, throughput under back-pressure
   * - ``+test=skew``
     - one core far ahead, one stalled, credits of 1, full slot table; then, after a core reset, slots 0 to 6 filled by four cores and the three oldest segments in the reserved slots; then the case again with full credits and the lower tile row held back, which prints ``FIGURE held_row_cycles_per_block``; then the ``strips`` case on all seven strips, core 7 alone first; then the ``strips`` case again with ``CTRL.RUN`` cleared until two segments are ready; then, without a reset, the ``strips`` case as a picture of tag 1, cores 0 and 1 first and then core 7 alone
     - R1, S6, slot and strip coverage, reservation window of both tags, issue order, throughput with skewed rows
   * - ``+test=twopics``
     - two pictures in flight with a copy swap; the second with ALF off
     - R2
   * - ``+test=rst_core``
     - ``rst_core_n`` alone mid-traffic and mid-burst under W back-pressure, an access in the first cycle after; the picture is sent again
     - R3, R5
   * - ``+test=rst_reg``
     - ``rst_reg_n`` alone with a register access in flight in each cycle of the handshake; then once more with ``scan_mode`` high
     - R4, scan bypass
   * - ``+test=rst_min``
     - the three resets at their minimum lengths, alone and together, at each cycle of a register transfer
     - resets
   * - ``+test=regs``
     - register map: reset values, read and write, W1C against a hardware set, busy with responses held back, a refused coefficient write
     - registers
   * - ``+test=workload``
     - bursts of segments with idle gaps; prints ``FIGURE cycles_per_block``, the span rate as INFO, and ``FIGURE workload_latency``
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
   * - the lower tile row late (S6 turned around)
     - cores 4 to 7 start 1,500 cycles after cores 0 to 3, so the upper row's sides of the horizontal segments take slots first; every sample equals the model, and the sustained rate is printed
     - ``skew``
   * - a header beyond the window with slots free
     - core 7 of the ``strips`` case starts alone, so its header of seq 20 is looked up with eight slots free; it must wait, with two slots in use and no more words sent than its credits
     - ``skew``
   * - a header beyond the window of tag 1 with ``P`` above 0
     - the ``strips`` case is sent as a picture of tag 1 after one of tag 0. Cores 0 and 1 send first, so segments 0, 7 and 14 are released and segment 1 stays open, which holds ``P`` of tag 1 at 1. Core 7 then starts alone and its header of seq 20 must wait, with five slots in use and no more words of seq 20 sent than its credits
     - ``skew``
   * - two segments ready together
     - with ``CTRL.RUN`` cleared, segment 4 takes slot 0 and segment 5 slot 1, and segment 5 completes first; once RUN is set, the first luma write must be of segment 4
     - ``skew``
   * - latency by kind and bank
     - each kind is measured after a core reset: the segments below a chosen seq are sent in full and written first, its predecessor among them, and the segments from that seq up to the measured one are held back, which keeps the reservation window low. Other segments then send one side each from links whose next packet is theirs, so they stay incomplete and hold slots 0 to ``s - 1``, those inside the window last. The measured segment then takes slot ``s``, banks ``s`` and ``s + 1``, with nothing else ready. The coefficient words are written once a case and kept across the core resets. One INFO line a slot gives the cycles from its last band word to its first W beat, and slots that the case cannot reach are listed. The run fails if a kind differs by more than one cycle between banks, is measured in no slot, or exceeds ``+latency_limit=N``
     - ``horiz``
   * - ``rst_reg_n`` in scan mode
     - ``scan_mode`` holds the synchronizer outputs low, so ``SCRATCH`` keeps its value across ``rst_reg_n``
     - ``rst_reg``
   * - ALF virtual boundary in the bottom CTU row
     - the smoke picture is one CTU row high and every CTU has luma, Cb and Cr ALF and CCALF on, so the samples next to the bottom row's boundary (luma rows 121 to 126, chroma rows 60 to 63) are compared with the model in every component
     - ``smoke``
   * - geometry written between pictures
     - after the smoke picture (2 x 1 CTUs, strip 0 alone, tag 0), the ``geometry`` case (4 x 2 CTUs, 3 x 2 tiles, strips 0 to 2, ALF off) is sent as tag 1, the smoke case as tags 0 and 1, and the ``geometry`` case as tag 0, each after the previous picture has ended and without a reset. Each picture is appended to the words that the links have sent, with its registers rewritten while the stitcher is idle, so strips 1 and 2 come to each geometry picture from a picture of the other tag that left them unused. Every write is compared with the model, and each picture must end (all link words sent, ``PIC_DONE`` counting it, every sample written, ``STATUS`` idle) within 3,000 cycles a segment of its links being armed, or the run stops with the picture, ``PIC_DONE``, ``STATUS`` and the first samples not written
     - ``smoke``
   * - busy with writes awaiting their B
     - after a core reset the regs case is sent again with the fabric always ready, and the fabric holds back every response from the last eight samples on. 200 cycles after the last W beat, with the picture counted in ``PIC_DONE``, ``STATUS`` must read busy, and it must read idle once the responses are let through. A failure gives the number of writes that await their B. The fabric model holds the responses through its ``b_hold`` input, which is low in every other pass
     - ``regs``

Revision 1
----------

The bench of revision 1 is the base bench with ``eco/rev1/bench.patch`` applied. ``make eco-bench REV=1`` builds the patched copy in ``build/eco/rev1`` and runs its twelve runs through the sign-off command with ``eco/rev1/design.json``. The cases are read from ``tests/cases`` at the project root, as in the base, because revision 1 does not change them.

The reference model predicts the written data and not the issue order, so the bench checks the order itself at the pins. The back end keeps the issue order, so the first luma write of each segment gives it. Writes at a tile corner, which two segments share, are left out.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - run
   * - starvation bound
     - a segment first written after more than 15 younger segments of its picture fails the run (``spec.rst``, Revision 1); the run prints the largest count seen
     - all
   * - one core low while older segments of other cores are ready, at 2, 4 and 8 credits
     - the ``strips`` case with ``CTRL.RUN`` cleared: segment 1 is ready from cores 1 and 2, segments 5 and 6 from cores 5, 6 and 7, and core 6 holds no credit because its header of seq 19 waits beyond the window; the idle cores must hold all their credits. Once RUN is set, the first writes must come from segments 5, 6 and 1 in that order at 4 and 8 credits, and 1, 5 and 6 at 2 credits
     - ``skew``
   * - deadlock with the rule active
     - the skew phase (one core far ahead, one stalled) is repeated at 4 credits, where the core ahead turns low once its FIFO backs up; the base phase at 1 credit and the reserved-slot pass at 8 credits run as before
     - ``skew``

The skew run of revision 1 takes ``+max_cycles=400000``, because its passes take about 237,000 cycles.

Figures
-------

- ``cycles_per_block``: clk_core cycles per luma 4x4 block within the bursts. Each burst is counted from the last luma W beat of its first segment to its last luma W beat, over the luma blocks of its later segments, and the bursts are summed.
- ``held_row_cycles_per_block`` and ``backpressure_cycles_per_block``: the same rate for the measured passes of the skew and backpressure runs, each pass taken as one burst.
- ``segment_latency``: clk_core cycles from the last band word of a segment at the pins to its first W beat, with nothing else ready, the worst of the kinds and slots of the ``horiz`` run.
- ``workload_latency``: the same count for the worst first segment of a burst in the workload run that found the stitcher idle. Each burst starts with every slot free, so that segment is held in slot 0.

The workload run also prints the rate over the whole span of each burst, from its first to its last W beat over all its luma blocks, as an INFO line. That was the figure's former definition. It counts the fill before the first luma block and the drain after the last one, which the latency already covers, and gave 8.020 with two lanes. With the lanes never idle, the span of a burst of ``N`` blocks is about ``8 N`` cycles plus the drain less the lead of the first W beat, which is a chroma group. The drain is the longer of the two in most bursts, so the span rate comes out above 8.0. Both ends of the sustained count hold the drain of a segment's last block, so the difference cancels, and the count crosses every segment join in the burst.

Throughput probe
~~~~~~~~~~~~~~~~

We probed the workload with a copy of the testbench that classified, for each luma lane in each cycle between the first and last W beat of a burst, whether the lane gathered a sample and, if not, what it waited for. Between the first and the last block of every burst both lanes gathered in every cycle, so no cycle was lost at segment joins, strip carries, the transpose of horizontal segments, coefficient reads, credit returns or SAO. The next block's order decision and coefficient read overlap the current block, which hides the one idle order cycle at a segment switch. The rest of each W span is the lead of the first W beat and the drain after the last sample.

.. list-table::
   :header-rows: 1

   * - burst
     - segments
     - luma blocks
     - W span
     - lanes busy
     - first lane sample to first W
     - last lane sample to last W
     - sustained rate
   * - 0
     - V, V, V
     - 372
     - 2,985
     - 2,977
     - 9
     - 17
     - 8.000
   * - 1
     - H, H, V
     - 384
     - 3,069
     - 3,073
     - 21
     - 17
     - 7.985
   * - 2, 3
     - H, H, V
     - 388
     - 3,113
     - 3,105
     - 9
     - 17
     - 7.985
   * - 4
     - H, H
     - 260
     - 2,091
     - 2,081
     - 9
     - 19
     - 7.985

Rates below 8.0 are a measurement effect. The drain of a horizontal segment ends about two cycles later than that of a vertical one, so a burst that starts with a horizontal segment gains those cycles.

With all 14 segments in one burst (``+burst=14``), which adds a join from a vertical to a horizontal segment, the lanes gathered in 14,327 of the 14,347 cycles of the W span, and the sustained rate was 8.001.

The measured passes were probed the same way. With the lower row held 1,500 cycles, the lanes gathered in all but 20 cycles of the pass (fill and drain), giving 8.001. Held 4,000 cycles, the lanes ran out of work once the three upper vertical segments were done and idled for 1,033 cycles until the first horizontal segment was complete, which gave 8.621. That wait is set by the links, and the lanes ran without a gap after it. Under back-pressure the rate was 8.019 with W ready at 50%, 7.932 at 40% and 8.502 at 35%. Each block needs three half beats on W, so below about 37.5% W bounds the rate.

The plusargs ``+row_hold=N``, ``+pass_aw_ready=P`` and ``+pass_w_ready=P`` set the hold and the ready percentages of these passes.

Coverage
--------

The sign-off command's coverage check runs the twelve runs with line coverage in Verilator. They
reach 97.5% of the lines (3,431 of 3,519) and 95.5% of the branches (1,695 of 1,774), against a bar
of 90% each. Every module not in the table below is covered in full. The figures did not move when
the passes for the mutants below were added, because those passes steer control logic that the runs
already reach.

.. list-table::
   :header-rows: 1

   * - module
     - lines
     - branches
     - not reached
   * - ``ilf_alf_fixed``
     - 399 of 472 (84.5%)
     - 395 of 467 (84.6%)
     - 66 entries of the class-to-filter table, its ``default``, the ``!class_valid`` arm and the
       coefficient rows of filters 6, 29, 54 and 61
   * - ``ilf_back_chroma``
     - 252 of 255 (98.8%)
     - 143 of 144 (99.3%)
     - the zero arm of the luma padding push (lines 313 to 315)
   * - ``ilf_ccalf``
     - 30 of 34 (88.2%)
     - 12 of 14 (85.7%)
     - both clips of the CCALF delta to -512 and 511
   * - ``ilf_chroma_lane``
     - 143 of 151 (94.7%)
     - 60 of 64 (93.8%)
     - the clips of the filtered and of the corrected sample to 0 and 1023

The per-module figures are counted from the same coverage data, with a module's instances merged.
These points cannot be reached:

- ``ilf_alf_fixed.sv:414``, the ``default`` of the class-to-filter table, and
  ``ilf_alf_fixed.sv:423``, the ``!class_valid`` arm. The classifier gives ``5 * D + A`` with ``D``
  and ``A`` from 0 to 4, so the class never exceeds 24, and every set is listed for classes 0 to 24.
- ``ilf_alf_fixed.sv:433``, ``456``, ``481`` and ``488``, the coefficients of filters 6, 29, 54 and
  61. No entry of the class-to-filter table selects them.
- ``ilf_back_chroma.sv:313`` to ``315``, the zero rows of the luma padding push. A segment that is
  not first starts ``luma_next`` at ``luma_need_low``, which is its ``luma_avail_low``, and
  ``luma_next`` only rises. A first segment takes the ``window_first`` arm above.

The rest can be reached. The table entries need cases with fixed filter sets on blocks of those
classes, and the clips need pictures with sharp edges near 0 and 1023 and large CCALF coefficients.
Both are changes to ``model/gen_cases.py``.

Mutants
-------

The sign-off command's mutant check runs in ``make test``. On the RTL of commit d90d2c7 the runs
caught 29 of 30 mutants drawn over all modules and 15 of 20 in control logic (the CI run of commit
23e81d0). The skew run's slot-fill and strips passes were added for four survivors of an earlier
draw. On the RTL of commit 5116a52, with the passes below, the runs catch 30 of 30 and 17 of 20,
against bars of 85% and 70%. On the RTL of commit c89956b the check reports mutant 32 as a survivor
of the draw over all modules, and 102, 106 and 108 of the draw in control logic. Mutants 106 and
108 are the former 107 and 109, on the same lines, renumbered by the RTL change, and 102 is
unchanged. The skew run's second window pass was added for mutant 32. On the present RTL, with the
virtual boundary of the bottom CTU row, the runs catch 30 of 30 and 18 of 20, and 102 and 106
survive. The rst_core run now catches 108, since a last segment's rows below its virtual boundary
give ``block_vb_top`` a second use.

Each revision's sign-off draws its mutants from that revision's RTL. Revision 2's record run 1
(``runs/signoff.rst``) caught 29 of 30 over all modules and 18 of 20 in control logic. Its control
survivors 102 and 105 are the base's 102 and 106. Its survivor 15 over all modules sets the reset
value of ``stage2`` in chroma lane 0's CCALF unit to 1 (``ilf_ccalf.sv:31``, reported at the
``if (rst)`` of line 29). ``ilf_ccalf.sv`` is the same in the base and both revisions. The
white-box checks below catch it.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - pass that catches it
   * - 26
     - ``ilf_reset_sync.sv:24``, the scan bypass of the register reset synchronizer stuck off
     - ``rst_reg``: ``rst_reg_n`` with ``scan_mode`` high must leave ``SCRATCH`` as it was
   * - 99
     - ``ilf_scheduler.sv:209``, the window term of ``d_allocate`` stuck true
     - ``skew``, strips pass: core 7 alone must stop at its header of seq 20 with two slots in use
   * - 105
     - ``ilf_scheduler.sv:459``, the age update of slot 1 against slot 0 stuck on
     - ``skew``, issue-order pass: the first luma write after RUN is set must be of the older segment
   * - 32
     - ``ilf_scheduler.sv:544``, bit 3 of ``window_bound[1]`` inverted at the adder input where ``P``
       of tag 1 steps
     - ``skew``, second window pass: core 7 alone must stop at its header of seq 20 of tag 1 with
       five slots in use

Four mutants change nothing that the bench judges at the pins, so white-box checks catch them:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - check that catches it
   * - 102
     - ``ilf_luma_lane.sv:87``, the reset of ``block_started`` in luma lane 1 stuck off (the net is
       shared with the CCALF stage of chroma lane 0, whose name the check reports)
     - lane reset state. ``block_started`` is read only while ``block_valid`` is set, and the
       promote that sets ``block_valid`` clears it, so no output changes. From a start of zeros the
       check fails the backpressure, horiz, regs, rst_core, rst_min and skew runs at their first
       core reset after traffic, and from a start of all ones all twelve runs in the first cycles
   * - 106
     - ``ilf_classifier_column.sv:207``, the ``row_valid`` term of column 0's ``rows_pending`` stuck
       at 0
     - classifier flush. The flush can then leave while row 122, the last row read before it, is in
       the row sum stage. Block end rows are 1 modulo 4 or 123, so no block ends in that cycle, and
       the sums, the classes and their order are unchanged. Only column 0's flush, its last class
       and the next set's row stream move one or two cycles earlier. The check fails the aps run at
       28,100 ns, at the first vertical segment end of its pass with W held back
   * - 108
     - ``ilf_luma_lane.sv:130``, the promote of lane 0's ``block_vb_top`` inverted
     - lane block record, and the rst_core run of the bench. ``block_vb_top`` then follows
       ``next_vb_top`` but keeps it at the promote. The check
       fails the aps, backpressure, corners, horiz, rst_core, skew, twopics and workload runs, the
       first time a block starts in lane 0 behind one with another ``vb_top``
   * - 15 (revision 2, over all modules)
     - ``ilf_ccalf.sv:31``, the reset value of ``stage2`` in chroma lane 0's CCALF unit stuck at 1
     - CCALF stage reset state. After a reset, ``stage2`` loads ``delta`` once from stale partial
       sums. Chroma lane stage 6 reads ``delta`` only with ``s5_valid``, three cycles after the
       sample's own ``enable``, by which time that sample's ``stage2`` has loaded ``delta`` again,
       so no output changes (read from the RTL, not proved). The check fails all twelve runs at
       3,000 ps, in the first cycle after reset

These were seen by hand and not by the mutant check. Each mutant was written into a copy of the RTL
outside ``rtl/`` (lane 1 or lane 0 alone through a parameter of the copy), and the twelve runs were
run on it in Verilator with the white-box checks, as below. Typical failing lines:

.. code-block:: text

   102 rst_core: [6987000] %Fatal: ilf_white_box.sv:29: Assertion failed in sorapiss_ilf_tb.dut.u_back.u_luma.g_lane[1].u_lane.u_lane_check:
       block controls not at their reset values: next_valid 0 next_ready 0 block_valid 0 block_started 1 sample 0
   15 (all twelve runs): [3000] %Fatal: ilf_white_box.sv:57: Assertion failed in sorapiss_ilf_tb.dut.u_back.u_chroma.g_lane[0].u_lane.u_ccalf.u_ccalf_check:
       CCALF stages not at their reset values: stage1 0 stage2 1
   106 aps: [28100000] %Fatal: ilf_white_box.sv:67: Assertion failed in sorapiss_ilf_tb.dut.u_back.u_luma.g_column[0].u_column.u_flush_check:
       flush left with rows in flight: read 00 gradients 00 row sum 1 sums waiting 0
   108 workload: [7790000] %Fatal: ilf_white_box.sv:34: Assertion failed in sorapiss_ilf_tb.dut.u_back.u_luma.g_lane[0].u_lane.u_lane_check:
       block record differs from its promote: column 2 row 120 orient 1 vb_top 1 vb_bottom 0 bypass 0 slot 10,
       promoted column 2 row 120 orient 1 vb_top 0 vb_bottom 0 bypass 0 slot 10

The line numbers of ``ilf_white_box.sv`` in the lines of 102, 106 and 108 are those of the file
before the CCALF check was added above the flush check, which now fails at line 89. The mutant check
cannot see these checks, so it still counts each of the four as a survivor where it draws it. It
simulates the design as one
flat module whose nets are renamed, so no check on an internal name can be built into its runs.
Mutant 102 cannot be seen there at all. ``block_started`` reaches no port, because it is read only
while ``block_valid`` is set and the promote that sets ``block_valid`` clears it. The mutant check
starts its runs from all ones where they pass that way, so the lost reset leaves ``block_started``
high until the first promote, and nothing reads it before then.

White-box checks
~~~~~~~~~~~~~~~~

``tb/ilf_white_box.sv`` binds a checker into every instance of ``ilf_luma_lane`` and
``ilf_back_column``. A failure is a ``$fatal`` in the checker's instance, which stops the run before
``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - lane reset state (``ilf_lane_check``)
     - in the cycle after a reset cycle, ``next_valid``, ``next_ready``, ``block_valid``,
       ``block_started`` and ``sample`` are 0
   * - lane block record (``ilf_lane_check``)
     - while ``block_valid`` is set, the block's column, first row, orientation, ``vb_top``,
       ``vb_bottom``, bypass and slot equal the ``next_`` values taken at its promote
   * - CCALF stage reset state (``ilf_ccalf_check``)
     - in the cycle after a reset cycle, on the CCALF unit's own clock, ``stage1`` and ``stage2``
       are 0
   * - classifier flush (``ilf_flush_check``)
     - in the cycle that the flush step leaves (``class_flush``), no class read is in flight
       (``request_class``, ``data_class``), no row is in the gradient or row sum stages
       (``row_arrived``, ``grad_valid``, ``row_valid``) and ``sums_valid`` is low

The flush check also prints an INFO line in each cycle in which the row sum stage alone holds a
flush, to show that the runs reach that case. Besides the lanes waiting for SAO, it needs in
column 0 a gap of at least two cycles between the reads of rows 122 and 123, so that the sums of the
block ending at row 121 have been taken, and no class owed but that block's. On the RTL of commit
a8997d7 only the backpressure run reached it in Verilator, once, at 4,005 ns in columns 0 and 1. In
the simulator of ``tools/`` that run ended one cycle earlier and never reached it. The back half at
one beat a cycle (commit abb7bc0) moved that run's timing, and then no run reached it.

The aps run therefore sends its picture a second time, after a core reset, with AW ready at 70% and
W ready at 15%. W then bounds the back end. As the probe below found on earlier RTL, the egress
serves luma blocks first, the chroma windows fill and SAO stalls behind them, so the lanes catch up
with SAO and column 0's classifier reaches the end of a vertical segment with no class owed. We did
not trace this again on the current RTL. The aps case has three vertical segments that are not last
on their strip, and the pass reaches the case at all three in column 0. The classifier now also
flushes after row 123 of a last segment, before its rows below the virtual boundary, and the pass
reaches the case there once more, in columns 0 and 1 (10 INFO lines in all, 8 on the RTL of commit
abb7bc0):

.. code-block:: text

   run_4.log:INFO 28100000: ...g_column[0].u_column.u_flush_check: flush held by the row sum stage alone
   run_4.log:INFO 28101000: ...g_column[1].u_column.u_flush_check: flush held by the row sum stage alone
   run_4.log:INFO 30078000: ...g_column[0].u_column.u_flush_check: flush held by the row sum stage alone
   run_4.log:INFO 30079000: ...g_column[1].u_column.u_flush_check: flush held by the row sum stage alone
   run_4.log:INFO 32002000: ...g_column[0].u_column.u_flush_check: flush held by the row sum stage alone
   run_4.log:INFO 32003000: ...g_column[1].u_column.u_flush_check: flush held by the row sum stage alone
   run_4.log:INFO 32005000: ...g_column[2].u_column.u_flush_check: flush held by the row sum stage alone
   run_4.log:INFO 32006000: ...g_column[3].u_column.u_flush_check: flush held by the row sum stage alone
   run_4.log:INFO 33837000: ...g_column[0].u_column.u_flush_check: flush held by the row sum stage alone
   run_4.log:INFO 33837000: ...g_column[1].u_column.u_flush_check: flush held by the row sum stage alone

The case does not hang on one segment or one seed. With seeds 1, 2, 4, 5, 7 and 9 and W ready at
15, 20, 25 and 30%, every one of the 24 runs reached it in column 0, at two or three segment ends
at 15% and at one to three at the others. Started from all ones (``+verilator+rand+reset+1``), the
aps run passes with the same ten INFO lines. We did not run the pass in the simulator of
``tools/``. The backpressure run reaches the case once, in column 1 at the flush of a last segment. Its former seed 5 (see
Findings) still reaches it in its first pass, and ``+pass_w_ready=15`` or ``20`` adds one segment
end with seed 3.

The pass lengthens the aps run in the sign-off bench from 20,101 to 46,217 cycles:

.. list-table::
   :header-rows: 1

   * - sign-off bench in Verilator
     - before
     - after
   * - aps run, processor time
     - 0.7 s
     - 2.1 s
   * - twelve runs, processor time
     - 22.2 s
     - 25.1 and 25.7 s (two runs)

The other runs did not change, and their times moved within the machine's noise.

For mutant 106 (then numbered 107) we copied the RTL to ``build/mut107/rtl`` and changed line 205 of the copy's
``ilf_classifier_column.sv`` to ``row_arrived || grad_valid || (COLUMN != 0 && row_valid)``, so that
column 0 alone carries the mutant, and ran

.. code-block:: text

   make white-box WHITE_BOX_DIR=build/mut107/wb RTL_FILES="build/mut107/rtl/ilf_alf_fixed.sv ... build/mut107/rtl/sorapiss_ilf.sv"

with the files in the order of ``design.json``. The aps run fails at its first hold and the other
eleven pass. No INFO line is printed, because the run stops in that cycle, so the target also gives
its note:

.. code-block:: text

   white-box: FAIL build/mut107/wb/run_4.log
   [28100000] %Fatal: ilf_white_box.sv:67: Assertion failed in sorapiss_ilf_tb.dut.u_back.u_luma.g_column[0].u_column.u_flush_check: flush left with rows in flight: read 00 gradients 00 row sum 1 sums waiting 0
   white-box: note: no run reaches a flush held by the row sum stage alone, so the flush check is not exercised

The file is not listed in ``design.json``. The sign-off's design check fails a bench that binds into
the design or names a path through ``dut``, and the gate simulation and the mutant check build the
bench around netlists in which these modules are not instantiated. It is compiled after the bench
files in a build of its own by ``make white-box``, which ``make test`` runs, and run with the
twelve runs of ``design.json``. The target fails, with a note, when no run reaches the flush case
above, since the flush check is then not exercised.
With the lane record check written into all lanes of a copy of the RTL, the target failed eight of
the twelve runs. All twelve pass on the RTL, from zeros and from all ones. The checks
cost no time that the machine's noise does not hide. Two pairs of back-to-back passes took 20.4 and
18.1 s of processor time in Verilator with the checks, against 19.0 and 21.2 s without them.

We probed mutant 106 with a copy of the testbench that also printed every AXI handshake, before
commit 7b59889 changed the RTL. The flush only waits on the row sum stage when column 0's
classifier waits for SAO at the end of a vertical segment with no class owed, so the lanes must
have caught up with SAO. In none of the twelve runs did that happen on that RTL. It did when W was
held back for long, because the egress picks luma blocks before chroma groups, the chroma windows
fill and SAO stalls behind them:

- with W ready at 10 to 30% in the workload, aps, backpressure and twopics runs, the mutant's flush
  left early up to twice a run, and the handshakes at the ports did not move
- with W ready at 10 or 20% and opened to 100% from row 110 or 119 of column 0's stream to the end
  of the set, W and AW handshakes near the end of the segment moved by a few cycles. The fabric model
  draws its ready signals cycle by cycle, so in most of these runs the rest of the traffic differed
  too, with writes in another order and run lengths up to 853 cycles apart

Every run that passed without the mutant passed with it, with the same bytes written. Only a check
of the exact cycle of each handshake would catch it at the pins. Such a check fails at every change
of the RTL's timing, the open throughput and latency items included, so the flush rule is checked
inside the design instead.

Mutant 32
~~~~~~~~~

``window_bound`` holds ``P + 16`` of each tag, flattened to 22 bits, so its bit 14 is bit 3 of
``window_bound[1]``. With that input inverted, each step of ``P`` of tag 1 adds 1 to the bound with
bit 3 flipped. The bound is then right at even ``P`` and wrong by 8 at odd ``P``. It is ``P + 24``
at ``P`` of 1, 3, 5 and 7 and ``P + 8`` at ``P`` of 9, 11, 13 and 15, and the pattern repeats every
16 steps. Tag 0 is not touched. The bound only decides whether a header of tag 1 may take a slot, so the mutant shows
only in a picture of tag 1 with a header at ``P + 16`` or beyond while ``P`` stays at an odd value.
The only pictures of tag 1 in the runs were those of the twopics run, which have four segments, so
no run reached it.

The second window pass of the skew run sends the ``strips`` case as a picture of tag 1 and holds
``P`` at 1 (see Directed cases). With the mutant the bound is 25 in place of 17, so the header of
seq 20 takes a sixth slot and core 7 sends the whole packet. Once ``P`` leaves 1 the bound is right
again, and the picture completes with every sample right, so only the window check and the slot
count see it.

We copied the RTL to ``build/mut32/rtl`` and changed line 544 of the copy's ``ilf_scheduler.sv`` to
``(t == 1) ? ((window_bound[t] ^ 11'd8) + 11'd1) : (window_bound[t] + 11'd1)``, then built the bench
on the copy in Verilator and ran the twelve runs. The skew run fails and the other eleven pass:

.. code-block:: text

   INFO segments 0, 7 and 14 of tag 1 released by cycle 127118
   ERROR 94787000: link 7 sent 259 words of seq 20 with segment 1 open
   ERROR 94811000: STATUS shows 6 slots in use with core 7 of tag 1 stopped, expected 5
   BENCH FAIL 2 errors, first: link 7 sent 259 words of seq 20 with segment 1 open

On the RTL the pass prints the lines below and the run ends with ``BENCH PASS``. Core 7 stops at
word 1,303, the header of seq 20 and seven words more on its eight credits.

.. code-block:: text

   INFO segments 0, 7 and 14 of tag 1 released by cycle 127118
   INFO core 7 stopped at word 1303 of tag 1 with segment 1 open, cycle 128149

The pass adds about 26,000 cycles to the skew run, from 120,911 to 147,178, so the run's watchdog
limit is raised from 150,000 to 200,000 cycles in the testbench. In Verilator the skew run took
7.5 s of processor time in place of 5.5 s, and the twelve runs 25.2 s in place of 22.9 s. The
white-box build passes all twelve runs with the pass.

A probe for mutant 99 found a weakness. With one core held back, the stream stalls about four
segments past the oldest incomplete one: a segment is issued and stays in its stream while the
segment behind it waits for issue, and the slots fill before a later header reaches the window. The
cause has not been traced. It costs throughput with a stalled core and no function.

Writes to a slice at a variable position (``x[N*i +: N] <= v``) are written as loops over constant
slices. The mutant check simulates the design as Yosys reads and flattens it, and Verilator
misreads the shift that Yosys writes for such a slice once it is flattened, so the check's run with
no mutant failed before.

Findings
--------

The backpressure run moves the bases of tag 0 as soon as ``PIC_DONE`` counts the picture, which the
specification allows, and expects the writes still pending then to keep their old addresses. With
the run's former seed 5 no write was pending when the bases moved, so that check passed without
being exercised. Seeds 3, 12, 21 and 23 leave writes pending, and the RTL of commit 5116a52 failed
it:

.. code-block:: text

   +test=backpressure +seed=3
   INFO tag 0 bases moved at cycle 13012 with 88 of 13752 samples still to be written
   ERROR 9664000: write of 021f to 120104c930, which the case does not expect

The scheduler ends a picture once its segments have left the lanes, but the egress took the base
from the live register when a block reached the head of its queue, so blocks still queued used the
new base. Each block now takes its plane base as it enters the egress queue, and the backpressure
run uses seed 3, which moves the bases with 88 samples still to be written.

In scan mode ``rst_reg_n`` still reaches the core end of the register handshake, because
``u_reg_to_core`` has no bypass, while the register end stays out of reset. The core end then takes
the held request toggle as a new edge and repeats the last core access. ``scan_mode`` is 0 in
function, so this only concerns a test that pulses ``rst_reg_n`` in scan mode. In the rst_reg run
the last core access before that pulse is a read, which a repeat leaves harmless.
