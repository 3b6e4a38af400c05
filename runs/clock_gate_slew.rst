Slew at the clock gates' own clock pins
=======================================

The kit allows 60 ps of slew at the clock pins of registers and SRAMs. The route stage holds every
such pin to it at the typical corner (``make clock-pin-slew``, ``flow/clock_pin_slew.tcl``); on
route-20 the worst is 54.7 ps, at a luma SRAM. The clock gates' own clock pins are listed beside
them but are not held to that limit, and the sign-off's clock checks do not hold gates to it either.
This record reads them.

Reading
-------

``make clock-pin-slew`` on route-20's routed database (flow of commit f8d2329, rebuilt at commit
effe7fb), at TT with extracted parasitics and the functional constraints, lists the five worst
gates. ``runs/clock_gate_slew.tcl`` (the generator of the table below; no stage of the flow runs it)
reads every gate with the ungated net that feeds it: its driver, its loads and the half perimeter of
the cells on it. Of 134 clock gates, 14 read over 60 ps:

.. list-table::
   :header-rows: 1

   * - gate's clock pin
     - slew at TT, ps
     - feeding net: loads, span, driver
   * - band store, luma SRAMs 0, 2, 4 and 6
     - 152.0, 151.8, 144.9, 141.2
     - ``clknet_10_16__f_clk_core``: 6 loads over 166 um, BUFx12f
   * - back banks, set 1 banks 0, 1, 2 and set 0 bank 3
     - 122.0, 117.3, 116.2, 102.8
     - ``clknet_8_55_0_clk_core``: 5 loads over 209 um, BUFx5
   * - band store, luma SRAM 3
     - 107.9
     - ``clknet_10_0__f_clk_core``: 2 loads over 106 um, BUFx4
   * - back banks, set 0 banks 2 and 0
     - 90.5, 83.9
     - ``clknet_leaf_22_clk_core``: 3 loads over 148 um, BUFx6f
   * - band store, luma SRAM 5; link 6 entry 4 of the ingress
     - 80.8, 73.1
     - ``clknet_leaf_15_clk_core``: 2 loads over 73 um, BUFx2
   * - back banks, set 0 bank 1
     - 72.5
     - ``clknet_9_43_0_clk_core``: 2 loads over 146 um, BUFx4

The next is 59.1 ps (the carry SRAM 1's gate); the other 119 read 50.2 ps or less. Route-18 read up to
90.9 ps at the SAO-output banks' gates; route-20's tree and placement differ from it.

Cause and fix
-------------

Each of these gates stands beside the SRAM or bank that it clocks, and the tree builder serves
several of them, up to 209 um apart, from one buffer of the ungated tree, since a gate is one sink
to it. The slew is that of a long, lightly driven net, not of the gate's load. The fix at the cause
is the drive of the ungated net: the gates' clock pins as sinks of their own, with a buffer beside
each gate or the net split by location, as the route stage already does for register and SRAM
clock pins over 55 ps.

Why it is left to a later release
---------------------------------

Re-driving those nets changes the insertion delay of every gated branch under them: the SRAM clocks
whose leads the hold stage has just balanced against the SRAM inputs (12 ps kept at each), and the
clock trees that both revisions freeze (``[frozen] keep = clock_tree``), so both revisions would be
built again on the new base. The timing of the gates and of everything behind them is in the
sign-off's slack check with this slew, at every corner. The weakness is listed in the README's open
items.
