Integration notes
=================

Sorapiss-ILF (top ``sorapiss_ilf``) is the cross-tile SAO and ALF stitcher of the 16-core VVC decoder.
It takes the boundary bands of eight cores over credit links and writes the filtered samples to the
frame buffer through an AXI4 write master. It is one flat ASAP7 block with 34 SRAM macros, clocked at
1.35 GHz. These notes give what a chip team needs to place and connect it. Figures name the file or
the run (``runs/runs.csv``) that they come from. Behaviour at the ports is specified in ``spec.rst`` and
``interface.rst``, and is not repeated here.

Block and outline
-----------------

The figures below are those of the RTL of commit 7b59889 and of the routed layout route-14
(``README.rst``, ``runs/closure.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - die
     - 613.44 x 207.36 um, the core inset by 2.16 um on every side
     - ``README.rst``, ``doc/floorplan.rst``
   * - core
     - 609.12 x 203.04 um, aspect 3:1
     - ``README.rst``
   * - macros
     - 24 ``fakeram_256x128`` and 10 ``fakeram_256x64``, 40,730 um2
     - ``doc/spec.rst``, ``doc/floorplan.rst``
   * - standard cells
     - 180,828 synthesized, 231,105 routed
     - place-24, route-14
   * - utilization
     - 54.8% at the start, 61% routed
     - place-24, route-14
   * - routing layers
     - signals on M2 to M7, M1 for the cells, M8 and M9 for the supply mesh only
     - ``flow/config.mk``, ``doc/floorplan.rst``

The macros stand in columns across the block. From west to east there is the register block with the
clock entry and the link receivers, then the pre-SAO wall of 10 macro columns, SAO, the SAO-output wall,
the lanes with the coefficient column, and the egress writer at the east edge (``doc/floorplan.rst``).
The outline is derived from the netlist by ``flow/floorplan.py`` and is fixed at RTL freeze.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk_core``
     - 740.7 ps (1.35 GHz)
     - links, datapaths, core-domain registers, AXI port
   * - ``clk_reg``
     - 4.0 ns (250 MHz), asynchronous to ``clk_core``
     - register port and the register end of the handshake

Both clock pins are on the west edge, in the 12 um segment about its middle that they share with the
resets (``flow/floorplan.py``). ``clk_core`` runs east from there along the length of the block, with
its buffers in the channels between the macro pairs. ``clk_reg`` reaches only the west region
(``doc/floorplan.rst``).

The tree is built inside the block. In the sign-off's timing of route-14 the ``clk_core`` register that
sits at the mean arrival is clocked at 627.5 ps, the late arrival at SS (``runs/signoff.rst``). The port budgets
below count from that mean arrival and not from the clock pin (``against = "mean"`` in
``signoff/sorapiss_ilf.limits.toml``), so a chip-level timing model must carry the block's insertion
delay. The Liberty views of ``make views`` are written with propagated clocks. In
route-14 the port registers lie within 23.1 ps of the mean, each link's registers in a strip beside
its pins, and the SRAM clock pins lead the register mean by 30.2 to 156.6 ps (``runs/closure.rst``). No insertion delay for ``clk_reg`` is recorded in the
repository.

The block expects the following of its clock source:

- ``clk_reg`` may be asynchronous to ``clk_core``, since every crossing between them is synchronized
  (``doc/spec.rst``, Crossings).
- Uncertainty of at most 22 ps for setup and 8 ps for hold on both clocks, which is what the block was
  timed with (``flow/sdc/func.sdc``, ``signoff/sorapiss_ilf.limits.toml``). The timing also carries an
  OCV derate of 5%, and 10% on the macros.
- A clock pin driven like a ``BUFx2_ASAP7_75t_R`` output (``signoff/sorapiss_ilf.toml``). The
  constraints set no limit on the clock slew at the pin.
- Both clocks running while any reset is asserted. The minimum reset lengths are counted in cycles of
  both clocks, and the AXI drain runs on ``clk_core`` during ``rst_core_n``.

Resets
------

All three resets are active low, asserted asynchronously and released through a two-flop synchronizer
in each domain that they clear (``doc/spec.rst``). ``rst_fabric_n`` is the fabric reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_core_n``
     - the ``clk_core`` domain, after the AXI slice has drained
     - 64 ``clk_core`` and 6 ``clk_reg`` cycles
   * - ``rst_reg_n``
     - the ``clk_reg`` domain and both ends of the register handshake
     - 6 ``clk_reg`` and 8 ``clk_core`` cycles
   * - ``rst_fabric_n``
     - the ``clk_core`` domain and the AXI slice at once, without a drain
     - 8 ``clk_core`` and 6 ``clk_reg`` cycles

Order:

- At power-up all three resets are asserted together (``doc/interface.rst``).
- ``rst_fabric_n`` must be asserted with every reset of the AXI fabric. It is the only reset that
  clears the AXI slice from an unknown state.
- ``rst_core_n`` alone is valid only after a ``rst_fabric_n`` since power-up, because the drain trusts
  the slice's state.
- If ``rst_core_n`` is still asserted when ``rst_fabric_n`` is released, no drain follows.

A reset of one domain alone does the following (``doc/spec.rst``, ``doc/interface.rst``):

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - The links stop at the next ``clk_core`` edge (credits low, ``ingK_valid`` ignored), and FIFO
       contents and partial packets are discarded. The AXI slice starts no write later than 3 cycles
       after the fall, completes every started write and collects every B, and then resets. The core
       domain stays in reset until the drain has ended, which with a stalled fabric lasts until the
       fabric responds or ``rst_fabric_n`` is asserted. ``clk_reg`` registers keep their values, and a
       core-domain access waits for its ``reg_ack`` until the core domain is out of reset.
   * - ``rst_reg_n``
     - An access in flight is dropped without ``reg_ack`` and must be repeated. Core-domain registers
       keep their values, and the links and the AXI port are unaffected.
   * - ``rst_fabric_n``
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low from the second ``clk_core`` edge, and
       started writes are forgotten. Links and register port behave as for ``rst_core_n``.

Each core's export port must be held in reset while ``rst_core_n`` is asserted, and must be out of
reset before software sets that core's ``LINK_EN`` bit. After a reset of the core domain, software
writes the core-domain registers and the coefficient copies again and sets ``LINK_EN`` last. Each core
then starts again with the first packet of a tag-0 picture. ``RST_STATUS`` bit 0 shows the core domain's
reset state a few ``clk_reg`` cycles late.

The reset inputs have no budget. They are bounded by ``set_max_delay`` of two ``clk_core`` periods
(1,481.4 ps) from the pin to the synchronizers, with no hold check, because the shortest reset lasts 8
``clk_core`` cycles (``flow/sdc/func.sdc``, ``runs/reset_bound.rst``). The reset pins expect a
``BUFx2_ASAP7_75t_R`` driver.

Links
-----

Each of the eight links has ``ingK_valid``, ``ingK_data[127:0]`` and ``ingK_credit``, all on
``clk_core``. A link holds 8 words (the link FIFO, which is the credit depth), and there is no ready
signal. The core may send a word only while it holds a credit, and each pulse of ``ingK_credit``
returns one credit.

.. list-table::
   :header-rows: 1

   * - register
     - address
     - use
   * - ``LINK_EN``
     - 0x0104, W1S
     - bit ``k`` enables link ``k``, and only a reset of the core domain clears it
   * - ``CREDIT_INIT``
     - 0x0108
     - bits 3:0, the credits granted when ``LINK_EN[k]`` goes from 0 to 1, from 1 to 8 with reset
       value 8 (0 and 9 to 15 grant 8)

Software writes ``CREDIT_INIT`` first and sets ``LINK_EN[k]`` once core ``k`` is out of reset. The
grant goes out as one pulse a cycle, the first before the ``reg_ack`` of the ``LINK_EN`` write. A later
write of ``CREDIT_INIT`` does not change a link that is already enabled. Links ``NC * NR`` to 7 stay
disabled and their ``ingK_valid`` must be tied low (``doc/interface.rst``).

Port timing budgets
-------------------

Each budget is the external delay given to the block's constraints, counted from the mean register
clock arrival of the port's clock, with a minimum of 0. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF (``flow/sdc/func.sdc``,
``signoff/sorapiss_ilf.limits.toml``).

Functional mode (``flow/sdc/func.sdc``):

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input, max (ps)
     - output, max (ps)
   * - links
     - ``ing*_valid``, ``ing*_data``, ``ing*_credit``
     - ``clk_core``
     - 370
     - 370
   * - AXI write master
     - ``axi_*``
     - ``clk_core``
     - 300
     - 300
   * - register port
     - ``reg_*``
     - ``clk_reg``
     - 1,800
     - 1,800
   * - scan chains 0 to 38
     - ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``clk_core``
     - 200
     - 200
   * - scan chain 39
     - ``scan_in[39]``, ``scan_out[39]``
     - ``clk_reg``
     - 1,000
     - 1,000
   * - resets
     - ``rst_*``
     - none
     - ``set_max_delay`` 1,481.4
     -

``scan_en`` and ``scan_mode`` are held at 0 by case analysis in functional mode. The budgets of the
links, the AXI port and the register port are locked in ``signoff/sorapiss_ilf.limits.toml``.

In shift mode (``flow/sdc/shift.sdc``) both clocks run at 5.0 ns, and every input and output, the
scan ports included, has a budget of 1,000 ps against its clock's mean arrival.

Each link's port registers stand in a strip along its own pin segment, 2.7 um deep, and the AXI
slices' port registers along the east edge (``flow/port_regions.tcl``). Setup and hold of the link
inputs are met at every corner in the sign-off of route-14 (``runs/signoff.rst``).

Pin map
-------

``flow/pins.tcl`` holds each group of ports to the edge segment that ``flow/floorplan.py`` gives it.
Pins on the west and east edges are on M4, and those on the north and south edges on M5
(``doc/floorplan.rst``). The order of the pins inside a segment is left to the pin placer, and the
placed order is read from the LEF abstract. The positions below are those that ``flow/floorplan.py``
derives for the frozen netlist, in um along the edge from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - segment (um)
   * - ``ing0_*``
     - 130
     - north
     - M5
     - 41.226 to 93.505
   * - ``ing1_*``
     - 130
     - north
     - M5
     - 95.505 to 147.785
   * - ``ing2_*``
     - 130
     - north
     - M5
     - 149.785 to 202.065
   * - ``ing3_*``
     - 130
     - north
     - M5
     - 204.065 to 256.344
   * - ``ing4_*`` to ``ing7_*``
     - 130 each
     - south
     - M5
     - as links 0 to 3
   * - ``axi_*``
     - 365
     - east
     - M4
     - 23.68 to 183.68
   * - ``scan_*``
     - 82
     - west
     - M4
     - 4.0 to 95.68
   * - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``rst_fabric_n``
     - 5
     - west
     - M4
     - 97.68 to 109.68
   * - ``reg_*``
     - 83
     - west
     - M4
     - 111.68 to 203.36

Each link takes a quarter of the pre-SAO wall's length, link 0 (and link 4) furthest west. Along the
west edge the scan ports are lowest, then the clocks and resets about the middle, then the register
port.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with its pins on M9 (``flow/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, also over the macros, joined to their M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 21.6
     - short straps joining M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and block pins

The IR analysis assumes the chip's bump array with a 40 um pitch, VDD and VSS alternating like a
chequerboard, the block's first bump at (20, 20) um and a 16 um pad. Each bump feeds the M9 straps of
its net under its pad. ``signoff/sorapiss_ilf.bumps.toml`` lists these feed points, 55 for VDD and 56
for VSS, in five rows at y = 20, 60, 100, 140 and 180 um. The file is written by ``flow/floorplan.py``
(``make bumps``), and ``make check-floorplan`` checks it against the layout. A chip whose bumps lie
elsewhere over the block must repeat the analysis.

.. list-table::
   :header-rows: 1

   * - result
     - value
     - run
   * - static IR drop, limit 3% a rail
     - 2.26% on VDD, 2.50% on VSS
     - sign-off of route-14 (``runs/signoff.rst``)
   * - static IR drop, with M7 straps of 0.544 um
     - 1.60% on VDD, 2.04% on VSS
     - sign-off of route-07
   * - static IR drop, earlier layout
     - 2.09% on VDD, 1.96% on VSS
     - sign-off of route-05
   * - power on the workload at TT
     - 137.5 mW, 70.6 mW of it in the macros
     - sign-off of route-14
   * - standard-cell power, idle against busy
     - 15.2 mW against 132.4 mW (11.5%, limit 15%)
     - ``make idle-power``, route-14

The macro power assumed by the sign-off (``signoff/sorapiss_ilf.limits.toml``) is 2.0 mW for each
``fakeram_256x128`` and 1.2 mW for each ``fakeram_256x64``. Every macro clock is gated in its wrapper
and opens only in cycles that access the macro.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - ``scan_en``
     - 1
     - shift enable on every scan flop's SE pin and test enable of every clock gate, 0 in function
   * - ``scan_mode``
     - 1
     - bypass of the reset synchronizers, so that no flop is held in reset while the chains shift, 0 in
       function
   * - ``scan_in``, ``scan_out``
     - 40 each
     - chains 0 to 38 on ``clk_core``, chain 39 on ``clk_reg``

There are 40 chains, of up to 1,086 flops each in place-20 (``README.rst``). The ``clk_core`` flops
are cut into 39 horizontal bands of equal count, and each chain runs east and back so that both ends
lie near the scan pins on the west edge. The first stages of the synchronizers and the reset
synchronizers' flops are not scanned. Each stage inverts the value that it shifts, since the scan flop
has only an inverted output (``flow/scan_stitch.tcl``).

To shift, ``scan_en`` and ``scan_mode`` are held at 1 and both clocks run at the 5.0 ns (200 MHz) of
the shift constraints, chain 39 on ``clk_reg`` and the others on ``clk_core``. The clock gates are then held open by their test enable, and the resets
do not reach the flops (``flow/sdc/shift.sdc``). ``make scan-sim`` shifts a pattern through all 40
chains of the routed netlist, and it passes (``runs/signoff.rst``).

Hand-off views
--------------

``make views`` runs the flow to GDS and writes the views from the final database after fill into
``build/flow/views``. ``flow/write_views.tcl`` writes the abstract and the netlist in one session, and
the timing view and parasitics of each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``sorapiss_ilf.gds``
     - layout, the final GDS with fill
   * - ``sorapiss_ilf.lef``
     - abstract, with the occupied layers bloated
   * - ``sorapiss_ilf.v``
     - netlist without tap, filler and decap cells
   * - ``sorapiss_ilf_func.sdc``, ``sorapiss_ilf_shift.sdc``
     - the block's constraints of both modes
   * - ``sorapiss_ilf_slow.lib``, ``sorapiss_ilf_fast.lib``
     - timing models at SS and FF, functional mode, propagated clocks
   * - ``sorapiss_ilf_slow.spef``, ``sorapiss_ilf_fast.spef``
     - extracted parasitics, written in the session of each corner

The timing models are written from the functional constraints without their driving cells, because
these would otherwise be counted into every arc of the model. There is no typical-corner model and no
model of shift mode.

Revisions
---------

Two late revisions follow as ECOs on the routed base:

- Revision 1 changes the segment arbitration. The oldest ready segment of a core with two or fewer free
  export credits issues first.
- Revision 2 adds ``CTRL.ALF_GATE`` (bit 8, reset 0), which closes the root clock gate of the filter
  lanes for pictures with ALF off.

Ports, pins, macros and the clock tree are unchanged by both. The floorplan keeps room for the added
cells near the scheduler and near the lanes' root clock gate (``doc/floorplan.rst``). The figures of
the revised layouts (timing, cells, power and IR drop) are not yet given, and the figures in these
notes are those of the base.
