First synthesis and placement of the RTL
========================================

The RTL was synthesized and placed at full size as soon as every unit compiled, and again on each
change while the units settled. The flow reached placement every time: floorplan, power grid, scan swap
and stitching, global and detailed placement, with timing judged at the slow corner with scan flops,
clock gates, 5% OCV and the uncertainty in, and ideal clocks.

.. image:: place.png
   :alt: placed layout, west to east: pre-SAO wall, SAO, SAO-output wall, lanes with the coefficient column

Size
----

The first synthesis gave 211,361 cells (45,492 flops, 30,472 um2 of cells), 2.6 times the planned
82,000 cells and 2.6 times the planned 11,500 um2. The locked size of 164,000 cells allows 246,000 in the
netlist, so the size check still passes, but sign-off on this machine is known to fit about 110,000
cells in one level on ASAP7.

.. list-table:: Cells by unit, first synthesis
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_back`` (SAO, classifier, lanes, output stage)
     - 159,778
     - 28,239
     - 21,711
   * - of which ``u_back.u_luma`` (classifier and four luma lanes)
     - 91,470
     - 15,159
     - 12,422
   * - of which ``u_back.u_chroma`` (chroma lanes with CCALF)
     - 30,446
     - 6,029
     - 4,236
   * - of which ``u_back.u_sao``
     - 19,144
     - 2,296
     - 2,363
   * - of which ``u_back.u_out``
     - 12,410
     - 3,482
     - 1,875
   * - ``u_ingress``
     - 26,905
     - 11,551
     - 5,252
   * - ``u_band_store``
     - 8,446
     - 2,437
     - 1,223
   * - ``u_egress``
     - 7,560
     - 1,821
     - 1,140
   * - ``u_scheduler``
     - 4,062
     - 723
     - 545
   * - top level (reset and crossing logic)
     - 2,417
     - 2
     - 242
   * - ``u_core_regs``
     - 1,803
     - 539
     - 285
   * - ``u_reg_block``
     - 344
     - 168
     - 70
   * - synchronizers
     - 12
     - 12
     - 6
   * - total, with the 34 macros
     - 211,361
     - 45,492
     - 30,472

The counts come from ``flow/cells_by_unit.py`` on the flat netlist, whose cell names keep their unit's
path. The last snapshot of the RTL that was placed gave 201,064 cells (42,777 flops, 29,028 um2).

The outline follows the netlist until RTL freeze, so the core grew from the planned 534 by 178 um to
622.08 by 207.36 um at 54.1% utilization (``doc/floorplan.rst``).

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - netlist cells
     - placed cells
     - WNS (ps)
     - TNS (ns)
     - SLVT
   * - first synthesis, density 0.55
     - 211,361
     - 242,557
     - -349.0
     - -218.4
     - 16.6%
   * - last snapshot, density 0.70, ALF store in the wall, two-period reset bound
     - 201,064
     - 223,950
     - -296.3
     - -58.3
     - 10.6%

``runs.csv`` has every run between. The RTL at the end of this work (207,259 cells) placed at
-221.7 ps and -36.2 ns, with the same figures from the working tree and from a clean copy run as CI
runs it. The target at placement is -37 ps (5% of the period), so placement
misses it by 259 ps. Flow and floorplan changes took the ALF store path, the reset bound and part of the
wire length out (``alf_store.rst``, ``reset_bound.rst``, ``place_density.rst``). What is left is RTL
paths. The grouping below is by ``flow/timing_triage.py`` over all 1,767 failing endpoints of the last
snapshot (TNS -58.3 ns):

.. list-table::
   :header-rows: 1

   * - worst (ps)
     - endpoints
     - from
     - to
   * - -296.3
     - 553
     - ``u_ingress.read_ptr``
     - ``u_ingress.g_bank[*].luma_q``
   * - -180.6
     - 6
     - ``u_back.u_luma.order_set``
     - ``u_back.u_luma.luma_address``
   * - -140.2
     - 42
     - ``u_ingress.read_ptr``
     - ``u_ingress.sao_data``
   * - -135.5
     - 95
     - ``u_back.u_banks.sao_set``
     - ``u_band_store.sel_chroma`` and the chroma macros' address pins
   * - -130.8
     - 10
     - ``u_ingress.g_link[*].g_entry[*].entry_word``
     - ``u_ingress.g_bank[*].luma_q``
   * - -123.6
     - 318
     - ``u_ingress.read_ptr``
     - ``u_ingress.g_bank[*].chroma_q``
   * - -106.0
     - 75
     - coefficient macros
     - ``u_back.u_chroma.cross_filters``, ``filters``
   * - -105.3
     - 4
     - ``u_ingress.fill``
     - ``u_ingress.fill``
   * - -85.5 to -67.0
     - 160
     - ``u_back.set_orient``, gradient row sums
     - ``u_back.u_luma.g_column[*].u_column.u_gradients`` sums
   * - -80.5
     - 35
     - ``u_back.u_luma.g_lane[*].u_lane.coeff_multiply``
     - ``s4_product``

- The crossbar reads all eight link FIFOs with one read pointer and writes twelve bank registers in the
  same cycle. ``read_ptr`` fans out to every FIFO entry of every link and the result crosses the wall, so
  the path holds ten levels of logic and three long buffered wires. It needs a register stage between the
  FIFO read and the crossbar, or one read pointer copy per link. This group alone is 30 ns of the TNS.
- ``u_back.u_banks.sao_set`` (in the back end) selects the chroma banks' addresses in the band store,
  across SAO and half the wall, in one cycle; it wants a register at the band store.
- The chroma lanes read the coefficient macros directly, and the chroma lanes sit beside SAO, 150 um
  from the coefficient column; a register after the macro, or the chroma coefficients in their own
  register bank, removes the path.
- The luma address order (``order_set`` to ``luma_address``) and the classifier's gradient sums, which
  read ``set_orient`` with a high fanout, need a stage or a copy of the flag per column.

Earlier snapshots also failed on the synchronous core reset (``u_core_reset.reset_stage2``, about
-190 ps into the lanes and the ingress), on ``u_band_store.p_luma_read`` stalling the crossbar
(-349 ps), and on the coefficient read into the luma lanes (-235 ps). The reset is a single flop that
drives the synchronous reset of 43,000 flops through logic; a registered copy per unit is the usual
cure.

Scan
----

The 31 ``clk_core`` chains hold 1,371 to 1,430 flops each, depending on the snapshot, over the limit of
about 1,200. The 32 scan ports are fixed by the interface specification, so this stands open in
``signoff/pending`` (``floorplan_scan``).

Not run
-------

Clock tree, routing, hold with a built tree, IR drop and the sign-off timing were not run; hold was
only seen with ideal clocks (worst +20.4 ps). The equivalence proof of the placed netlist against the
RTL passed on the last snapshot (mode replace, ``scan_en`` held at 0, 80 s). The early sign-off run on
the placed DEF passed its lock, placement, sdc, constrained and exceptions checks.
