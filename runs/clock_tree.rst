First clock tree
================

The tree was first built on the placement of run place-09 (207,259 synthesized cells, both corners
loaded). The tree builder balances ``clk_core`` over 43,699 register pins and its timing repair runs
after the tree in ``flow/clock_tree_done.tcl``, once the constraints have been read again with the
tree built, so that the port delays count from the registers' mean arrival.

SRAM clock gates
----------------

The 34 wrapper gates are taken off the tree before it is built and tapped onto it afterwards, onto the
ungated tree net near the gate whose driver arrives closest to the register mean less 50 ps and the
gate's own delay. In the first run the gates were the ICGx1 that synthesis left in the wrappers, up to
60 um from their macro's clock pin. The macro clock pins then saw slews of 400 to 670 ps:

.. code-block:: text

   u_band_store.g_luma[3].u_luma.u_clock_gate.u_icg/GCLK   320.00  670.17 -350.17 (VIOLATED)
   u_band_store.g_chroma[9].u_chroma.u_clock_gate.u_icg/GCLK  320.00  660.36 -340.36 (VIOLATED)

A gate that slow took the tap search to the first levels of the tree (about 230 ps), so each gate's
enable, launched from a register at the leaves, lost some 400 ps, and the worst setup endpoint after
repair was a wrapper gate's ``ENA``. The gates are now sized to ICGx4 and placed beside the macro's clock
pin, just outside the halo, before the tree is built.

A second run failed in its own way. The tree now used inverter pairs, and the tap search, which
followed buffers only, found 2 tree nets, so every gate went to the root (WNS -537 ps). The search
now follows buffers and inverter pairs and keeps the nets of the clock's own polarity.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - cts-01, ICGx1 in place
     - cts-03, ICGx4 beside the pin
   * - WNS after repair
     - -218.1 ps
     - -87.2 ps
   * - TNS
     - -81.7 ns
     - -16.8 ns
   * - hold (both corners)
     - +1.8 ps
     - +1.1 ps
   * - register arrivals, least to most
     - 636 to 655 ps (tree builder)
     - 625 to 720 ps
   * - SRAM clock pins ahead of the register mean
     - -39 to +68 ps
     - -46 to +69 ps (hook), 3 to 114 ps (report)
   * - hold buffers
     - 20,557
     - 16,833
   * - clock gate slew violations
     - 34
     - 0

The figures of the hook and of the stage report differ because the hook reads arrivals midway between
early and late, before repair, and the report reads the late arrival after repair.

What is still open
------------------

- The lead of the SRAM clock pins spreads from about 0 to 110 ps, not the planned 50 ps. The tree has
  no net near some wrappers at the arrival wanted, and the search has no delay cell to add. Hold into
  the macros is met by the hold repair.
- The three root gates (``u_back.u_lane_gate``, ``u_back.u_sao_gate``, ``u_egress.u_clock_gate``) are
  clocked at about 330 ps, at the end of four levels, and the trees behind them add about 300 ps. Their
  enables come from logic, not straight from a flop, so the hook moves no enable flop beside them
  (FLW-0941). The RTL must give each a flop at the enable for the plan's early branch.
- The registers behind the ports lie up to 80 ps from the mean (``u_egress.bready_flop``,
  ``u_ingress.port_valid[4]``), against the window of 37 ps.
- The wrapper gates' enables are checked at an early clock, so the gating checks of the SRAM wrappers
  stay among the worst setup endpoints.

Root gate enables
-----------------

The hook found no flop at the enables of the three root gates (FLW-0941). The RTL does give each a
flop, but DFFHQN has only an inverted output, so synthesis puts an inverter between the flop and the
gate's ENA pin, and the hook only looked at the net's driver. It now walks back through up to three
inverters or buffers to the flop and moves the flop and those cells beside the gate, so the flop joins
the gate's early branch after the tree (FLW-0942, FLW-0953). In cts-04 the three enable flops sit at
about 320 ps, the gates' own arrival, where before the lane gate's enable was launched at 805 ps and
checked at 310 ps (473.7 ps of setup skew, the worst path of the tree stage).

.. list-table::
   :header-rows: 1

   * - figure
     - cts of the two-lane netlist before
     - cts-04
     - grt-08
   * - WNS
     - -123.7 ps
     - -158.5 ps
     - -53.2 ps
   * - TNS
     - -63.7 ns
     - -41.2 ns
     - -13.0 ns
   * - hold
     - +1.7 ps
     - +2.2 ps
     - -2.3 ps
   * - global route overflow
     - 1 track
     - 
     - 0

The netlist before is that of place-10, cts-04 and grt-08 are on place-11, which also carries the
band store and register fixes. The worst endpoints of cts-04 are the lanes' and the ingress heads'
RTL paths. After global routing the worst are link inputs (``ing2_data[11]`` to
``u_ingress.port_data[267]``, -53.2 ps). Their registers are clocked 17 ps before the mean arrival at
the slow corner and about 100 ps after it at the fast corner, since the mean is set by the 21,000
registers behind the lane gate, whose tree is mostly cell delay and scales more between the corners
than the wire-heavy branches to the ports. The hold repair fills the 100 ps at the fast corner with
buffers on the inputs, and those cost setup at the slow corner. Two inputs still miss hold by up to
2.3 ps.

Tree on routed lengths
----------------------

In two of three global routes (grt-09, grt-11) the register arrivals spread from about 310 to 840 ps
after the tree stage to 535 to 975 ps at global route, and hold and setup repair then fought each
other in the packed rows. Two trials on the database of cts-08, timed with global route parasitics
without repair, found the cause:

.. list-table::
   :header-rows: 1

   * - trial
     - register arrivals
   * - global route as in the flow
     - 535 to 973 ps
   * - clock nets held to M4 to M7 (``set_net_routing -layers``)
     - 518 to 960 ps
   * - tree evened out on the routed lengths (``repair_clock_tree``)
     - 601 to 846 ps

The router's layers are not the cause. Routed lengths are: once routed, ``clknet_7_1_0_clk_core``
reaches a slew of 320 ps, which the tree builder's estimate did not show. ``flow/global_route_setup.tcl``
now routes once, evens out the tree on the routed lengths and leaves the stage's own route and
repair to follow.

.. list-table::
   :header-rows: 1

   * - figure
     - grt-11
     - grt-12
   * - WNS, TNS
     - -160.2 ps, -23.0 ns
     - -74.6 ps, -2.0 ns
   * - hold
     - -1.5 ps
     - +1.9 ps
   * - register arrivals
     - 534 to 975 ps
     - 604 to 814 ps
   * - port registers from the mean arrival
     - up to 203.6 ps
     - up to 21.5 ps
   * - overflow (last table, total)
     - 9
     - 9

The worst endpoints of grt-12 are the ingress's bank selects loaded from the scheduler's granted slot
(``u_scheduler.hdr_slot`` to ``u_ingress.slot_bank``, -74.6 ps), an RTL path.
