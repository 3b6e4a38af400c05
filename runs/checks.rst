Own checks on bad inputs
========================

Each check that the project writes for itself was run once on an input made bad on purpose, and failed
as it should. The bad inputs were made in ``build/flow/badcheck`` and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``flow/check_floorplan.py``
     - a copy of the placed DEF with the first 256x128 macro turned to FS
     - ``FAIL macros: u_back.u_banks.g_set[0].g_bank[0].u_bank.u_macro is FS, planned R0``, exit 1
   * - ``flow/check_floorplan.py``
     - the committed supply sources left from an earlier outline
     - ``FAIL supply sources: signoff/sorapiss_ilf.bumps.toml differs from the plan's``, exit 1
   * - ``flow/check_floorplan.py``
     - a chain listing with chain 5 renamed 4, on the first layout of the flow
     - ``FAIL scan: 31 chains, not 32``, exit 1
   * - ``flow/check_grid.tcl``
     - a copy of the placed database with the VDD pin of one cell disconnected
     - ``open supply pin u_back.u_banks._5294_/VDD`` and ``grid: 1 open supply pins``, exit 1
   * - ``flow/check_slack.py``
     - a placement with negative slack and an empty pending list
     - ``check_slack: negative slack, and /dev/null has no place_slack row``, exit 1
   * - ``make xcheck`` (``tb/xcheck_tb.sv``)
     - ``XCHECK_ARGS=+skip_reset=fabric``, which leaves ``rst_fabric_n`` high
     - ``xcheck FAIL: 403 unknown samples of the control outputs`` (``axi_bready`` unknown from
       cycle 64), exit 1; with the three resets, ``xcheck PASS: no control output unknown in 403
       clk_core cycles``
   * - ``flow/check_slack.py --floor``, which gates detailed routing in CI
     - the global route of grt-10 (WNS -76.9 ps) against the floor of -37 ps, and against -100 ps
     - ``check_slack: WNS -76.9 ps after grt, floor -37.0 ps``, exit 1; exit 0 against -100 ps

   * - ``flow/scan_shift.py`` and ``make scan-sim``
     - a copy of the placed database with the scan inputs of flop 100 of chain 5 and flop 700 of
       chain 6 swapped
     - ``FAIL chain 5: reaches scan_in[6] instead of scan_in[5] after 1685 flops`` and the listing
       differs, exit 1; the testbench alone on that netlist: ``scan shift: FAIL, 2 of 40 chains``,
       exit 1
   * - ``flow/check_cells.py`` (``make check-cells``)
     - ``SLVT_MAX=1``, and a DEF with every ``_SL`` master renamed
     - ``SLVT share 5.94% of 199999 standard cells, at most 1%: FAIL``, and ``11880 cells of 86
       unknown masters``, exit 1
   * - ``make idle-power``
     - ``IDLE_CYCLES=0``; the clock-tree database of cts-08
     - ``vcd_activity: a window of 0 cycles``, exit 1; ``idle / burst 0.173, at most 0.15: FAIL``
       (a real miss), exit 1
   * - the scan enable gate of ``make route`` (``flow/stage_report.tcl``)
     - the routed database of route-05, before the enable tree was repaired
     - ``scan_en: 142 SE pins over 320 ps at the slow corner, worst 494.4 ps`` and ``scan enable
       pins over the slew limit``, exit 1; route-07 reads 0 pins, worst 292.7 ps
   * - ``flow/check_route.py --grt-log``
     - the global route of grt-12, whose last reroute left 2 tracks, with no pending row
     - ``check_route: 2 overflowing tracks after the last reroute``, ``not clean``, exit 1
   * - ``flow/check_slack.py --floors`` (the stage floors of ``flow/stage_floors.txt``)
     - route-20's placement report against a floors file with ``place_slack -20``; and a floors file
       whose floor is ``abc``
     - ``place_slack -27.9 ps, floor -20.0 ps: BELOW its floor``, exit 1; ``floor 'abc' is not a
       number``, exit 1. Against the committed floors every stage of route-20 passes (placement
       -27.9 ps within -40, the tree's estimates -0.8 and -25.2 ps within -15 and -40, global
       route -4.0 ps within -15, routed +0.4 and +5.1 ps met)
   * - ``flow/check_route.py --grt-log --floors``
     - route-20's global route (1 overflowing track) against a floors file with ``grt_overflow 0``,
       and with no floors file
     - ``check_route: 1 is over the floor of 0``, exit 1, both times; with the committed floor of 10
       it passes

The stage figures before routing were rows of ``signoff/pending`` until the sign-off's release runs;
they are floors of the flow's plan now, and ``signoff/pending`` is gone. ``check_floorplan.py`` still
takes an optional ``--pending`` file, whose row turns the matching check into ``PENDING`` and fails
once that check passes; ``make check-floorplan`` gives it none.

The four-state check does not catch a missing ``rst_core_n`` or ``rst_reg_n``: ``rst_fabric_n`` also
resets the core domain, and the register end clears itself while ``reg_req`` is low. It checks the
outputs with the register port idle, so ``reg_rdata`` is in practice unchecked.
