First full sign-off
===================

We ran ``make signoff`` once on the layout of route-05 (RTL of commit 39ee54d, 234,944 cells routed,
GDS of the flow's fill stage), with ``signoff run signoff/sorapiss_ilf.toml -j 4`` and both modes,
``func`` and ``shift``, at SS, TT and FF. The run fitted in memory: the command itself held about
18 GB and the timing sessions about 5 GB each, with at least 10 GB of the machine's 47 GB left
throughout. It ran for nearly three hours before it was stopped, and the DRC deck and the mutants
took about two of them.

An earlier run on route-03 was stopped after an hour, because the RTL and bench in the work tree were
changed while it ran, so its rtl and bench checks did not judge the layout's own sources. Its
timing is quoted in ``detailed_route.rst`` only as the sign-off's view of that layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - lock, size, design, structure, bench, coverage
     - pass
     - 126 constant outputs and the unread inputs listed with reasons
   * - grid, placement, macros, parasitics, corners
     - pass
     -
   * - equiv, rtl
     - pass
     - rtl: 290 of 132,884 compare points rest on 20,000 random cycles; ``grad_negative`` is listed
       as retimed
   * - gatesim
     - pass
     - 24 of 24 items
   * - power, ir
     - pass
     - static drop 2.09% on VDD and 1.96% on VSS, against 3%
   * - lvs
     - pass
     - ASAP7 has no LVS deck; the GDS's metal and vias were traced to the cells' pins
   * - drc
     - pass
     - 261 of 1,302 windows; 186,276 markers in 17 rules that stock blocks break too, not judged
   * - mutants
     - pass
     - survivors as in ``doc/verification.rst``
   * - crossings
     - fail, mended
     - the echo of the core reset state into ``clk_core`` was unlisted, and the synchronous clears of
       the handshake synchronizers were not under ``gated_by``; both are listed now, and a run of
       ``--only crossings`` on the same layout passes
   * - electrical
     - fail (pending)
     - 95 pins over the 0.32 ns slew limit at SS in both modes, worst 0.478 ns, all on the scan
       enable tree of the ingress and band store
   * - slack
     - fail (pending)
     - setup -2.2 ps at SS, 6 of 88,911 ends, -8.3 ps in all, every one a link input into its port
       register; hold +12.9 ps at SS and +2.6 ps at FF; setup +152.9 ps at FF
   * - antenna
     - N/A
     - the kit has no antenna rules

The scan enable slews are not seen by the flow's own routed report, which finds no slew violation, so
the enable tree was never repaired against the sign-off's parasitics. The link input paths miss by
at most 2.2 ps; they run from the pins on the west edge to the port registers, whose clock arrives
30 ps from the mean.

The clocks, sdc, constrained, exceptions, routing, goals, faults and record checks had not reported
after the constraint audit at SS had run for over an hour in each mode, and the run was stopped
there. They are not counted as passed. The goals check is expected to fail on the two pending
throughput and latency figures, which stand in ``signoff/pending``.

Violation classes for closure
-----------------------------

- scan enable tree slew at SS (95 pins, up to 0.158 ns over)
- link input setup at SS (6 ends, up to 2.2 ps)
- placement timing, which moves by about 100 ps from one netlist to the next and is only closed by
  the repairs of the tree and routing stages
- port registers at 30.1 ps from the mean arrival, at the edge of the window
- cell count (180,232 synthesized, 2.2 times the plan) and the throughput and latency goals
