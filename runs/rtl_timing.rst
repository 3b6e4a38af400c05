RTL timing, first round
=======================

After the lane count went to two, placement missed timing by 264 ps (place-11), and every failing
group of the triage was an RTL path: too much logic, or one flop driving a wide fanout across a
unit. We changed the RTL unit by unit, keeping every port's behaviour, and checked each change with
all 12 bench runs.

- Band store: the back end's row back-pressure reached the band macros' pins in one cycle. The front
  stages now stall on a flop of their own, and row ready only loads the beat register.
- Core registers: the address is decoded into a one-hot word when the request is captured, so the
  read mux and the write enables are one gate from a flop.
- Ingress: the link head mux is selected by the empty state alone, the read pointer is one-hot, each
  link keeps its tile bounds in flops so that the header check is a few compares, and a link's pop is
  computed from its own destination. The header error pulse comes one cycle later.
- Scheduler: the round-robin header pick is made one cycle ahead into a one-hot register.
- Luma lane: coefficients are kept as radix-4 digits, stage 5 makes six sums of four, and the
  rounding offset joins the last sum.
- Coefficient store: the read request is registered once more beside the macros, so the coefficient
  word reaches the lanes three cycles after the decision (the latency table counts it).
- Chroma path: the filter capture decodes its write enables a cycle ahead, CCALF sums in three
  groups, and the chroma lane has one more stage.

The segment latency of the workload run stays at 86 cycles and the throughput at 8.020 cycles a
block. The netlist grew from 184,178 to 188,010 cells and from 41,388 to 42,146 registers.

.. list-table::
   :header-rows: 1

   * - stage
     - before (place-11, cts-04, grt-08)
     - after (place-12, cts-05, grt-09)
   * - placement WNS, TNS
     - -264.4 ps, -29.6 ns
     - -193.7 ps, -10.1 ns
   * - placement failing endpoints
     - 853
     - 368
   * - after the tree, WNS, TNS
     - -158.5 ps, -41.2 ns
     - -81.0 ps, -16.5 ns
   * - hold after the tree
     - +2.2 ps
     - +0.8 ps
   * - global route WNS, TNS
     - -53.2 ps, -13.0 ns
     - -118.5 ps, -18.9 ns
   * - hold at global route
     - -2.3 ps
     - -177.0 ps
   * - global route overflow
     - 0
     - 1 track

Worst groups of place-12 (``make triage``):

.. code-block:: text

    worst ps   ends     tns ps  start group -> end group
      -193.7      1       -194  u_ingress.g_link[*].head_q -> u_scheduler.hdr_word
      -159.5      9       -618  u_back.u_luma.g_lane[*].u_lane.s4_high[*] -> u_back.u_luma.g_lane[*].u_lane.s5_partial[*]
      -144.1      6       -249  u_ingress.position -> u_ingress.side_done
      -113.2      2       -124  u_scheduler.hdr_choice -> u_scheduler.hdr_word
      -108.8      1       -109  u_ingress.row_end -> u_ingress.g_link[*].head_q
   368 failing endpoints in 54 groups, tns -10120 ps

Placement hold with ideal clocks is -3.6 ps on the register port's inputs, which have no input
buffer. It is an artifact of ideal clocks and is repaired after the tree (+0.8 ps in cts-05).

The global route went the other way. With global route parasitics on the clock nets the register
arrivals spread from 312 to 936 ps, the SRAM clock pins lag the register mean by up to 182 ps instead
of leading it, and the credit output register ``u_ingress.link_credit[4]`` lies 219 ps from the mean.
The repair then reported:

.. code-block:: text

   [INFO RSZ-9481] The rows are packed where 1497 fixes of hold want their cells: those that make way
   cost setup, and pass after pass is undone.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst hold ends are link inputs (``ing3_data[61]`` to ``u_ingress.port_data[445]``, -177 ps) and
ingress registers into the luma band macros, whose clocks now come late. The tree after the clock
tree stage was within its figures, so the cause lies in how the tree's nets were estimated at the
tree stage against global routing; this is the next work on the clock tree, together with the RTL
paths above.

Second round
------------

The worst groups of place-12 went through a second round, again unit by unit with all 12 bench runs.

- Ingress and scheduler: the picked header is registered near the links before the scheduler
  compares it (one more stage in the header pipeline), the header check runs on the head word, each
  link has its own reset copy and tile limits, the FIFO pointers are computed for both pop outcomes,
  and side completion is registered once in the ingress, which adds one cycle of segment latency
  (87).
- Back end: stage 5 of the luma lane makes eight sums of three halves, the lane stages load every
  cycle, the gradients register the signed laplacian and add magnitudes with a count of negatives,
  the chroma path and the classifier columns get local copies of their orientation and cut flags, and
  SAO's stage register and each coefficient macro's request get their own flops.

The netlist went from 188,010 to 178,539 cells, since stages that load every cycle lose their enable
muxes, and from 42,146 to 42,646 registers.

.. list-table::
   :header-rows: 1

   * - stage
     - before (place-12, cts-05, grt-09)
     - after (place-14, cts-06, grt-10)
   * - placement WNS, TNS
     - -193.7 ps, -10.1 ns
     - -152.0 ps, -5.7 ns
   * - placement failing endpoints
     - 368
     - 150
   * - after the tree, WNS, TNS
     - -81.0 ps, -16.5 ns
     - -85.3 ps, -17.8 ns
   * - global route WNS, TNS
     - -118.5 ps, -18.9 ns
     - -76.9 ps, -12.3 ns
   * - hold at global route
     - -177.0 ps
     - +1.5 ps
   * - global route overflow
     - 1 track
     - 0
   * - register arrivals at global route
     - 339 to 936 ps
     - 306 to 813 ps

The ingress and scheduler changes alone placed at -149.0 ps and -3.9 ns (place-13), and the back-end
changes alone, in their own placement, at -90.3 ps and -3.1 ns. Together they placed at -152.0 ps.
Paths whose logic did not change moved by up to 100 ps between these placements, so the worst figure
of one placement says little; the TNS and the count of failing endpoints fell in every step.

The clock tree of grt-10 kept its arrivals at global route, where that of grt-09 spread them to
936 ps. The tree scripts did not change between the two, so the spread depends on the netlist and its
placement, and its cause is still open. Keeping the clock nets on M4 to M7 at global route
(``set_routing_layers -clock``) gave exactly the same figures on grt-09, so it was dropped.

Worst groups of place-14:

.. code-block:: text

    worst ps   ends     tns ps  start group -> end group
      -152.0      1       -152  u_band_store.seg_valid -> u_back.u_chroma.orient
      -132.0     20      -1778  u_back.u_chroma.capture_select -> u_back.u_chroma.filters[*]
      -127.1      5       -167  u_ingress.quarter -> u_ingress.g_bank[*].luma_q
      -108.4      5       -261  u_ingress.read_ptr -> u_ingress.g_link[*].head_q
      -106.4     45      -1414  u_ingress.g_link[*].head_q -> u_ingress.g_bank[*].luma_q
   150 failing endpoints in 36 groups, tns -5681 ps

Worst endpoints of grt-10 are the ingress heads' clock gates fed from the band store's bank
selects (-76.9 ps), the lane gate's enable flop from its reset copy (-69.2 ps) and SAO's luma offsets
(-53 ps).

Third round
-----------

A third round changed the ingress (registered wants and destination vectors, one-hot crossbar
selects, a narrow copy of the head for the check) and the back end (the chroma filter select moved
ahead of the coefficient word register, local copies of the chroma orientation and last row, a
carry-save block sum in the classifier columns, SAO's step fields from the segment registers
alone). Each placed well in its own placement, the ingress changes at -80.7 ps and -4.1 ns. Together
they placed at -208.3 ps and -58.1 ns (place-15), with the band store's busy flags into the new
ingress registers as the worst groups, and the tree stage then found only three tree nets and left
the SRAM clocks 266 to 461 ps early (cts-07). The ingress changes were not kept, and the back-end
changes were:

.. list-table::
   :header-rows: 1

   * - stage
     - place-14, cts-06, grt-10
     - place-16, cts-08, grt-11
   * - placement WNS, TNS
     - -152.0 ps, -5.7 ns
     - -146.7 ps, -6.0 ns
   * - after the tree, WNS, TNS
     - -85.3 ps, -17.8 ns
     - -89.6 ps, -2.1 ns
   * - global route WNS, TNS
     - -76.9 ps, -12.3 ns
     - -160.2 ps, -23.0 ns
   * - hold at global route
     - +1.5 ps
     - -1.5 ps
   * - global route overflow (last table, total)
     - 0
     - 9
   * - register arrivals at global route
     - 306 to 813 ps
     - 534 to 975 ps

The tree of grt-11 spread at global route as that of grt-09 did. Its worst endpoints are the enable
pins of the ingress heads' clock gates, fed from ``u_band_store.p_param_read`` (-160.2 ps): a gate's
enable is checked at the gate's own clock, which comes early, and the spread makes it earlier still.
Two of the last three global routes showed the spread. Its cause, tree nets far longer once routed,
and the fix are in ``clock_tree.rst`` (Tree on routed lengths). The credit outputs, whose flops carry nothing but the port, failed at placement only because
the placer put them far from their pins (for ``ing6_credit`` 246 um away), so the port registers are
to be placed beside their pins by the flow.

Worst groups of place-16:

.. code-block:: text

    worst ps   ends     tns ps  start group -> end group
      -146.7      1       -147  u_ingress.head_valid -> u_ingress.link_credit
      -146.5      1       -147  u_ingress.head_valid -> u_ingress.credit_sent
      -122.1      6       -326  u_ingress.g_link[*].head_q -> u_ingress.head_ok
      -105.8      5       -207  u_ingress.position -> u_ingress.sao_data
      -104.4     31      -1087  u_ingress.position -> u_ingress.g_dest[*].dest_addr_q
