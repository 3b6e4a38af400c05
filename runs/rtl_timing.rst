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
