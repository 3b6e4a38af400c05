Integration notes
=================

Sorapiss-ILF (top ``sorapiss_ilf``) is the cross-tile SAO and ALF stitcher of the 16-core VVC decoder.
It takes the boundary bands of eight cores over credit links and writes the filtered samples to the
frame buffer through an AXI4 write master. It is one flat ASAP7 block with 34 SRAM macros, clocked at
1.35 GHz. These notes give what a chip team needs to place and connect it. Behaviour at the ports is
specified in ``spec.rst`` and ``interface.rst``, and is not repeated here.

Three routed databases are handed off: the base and revisions 1 and 2, which are ECOs on it
(``eco.rst``). The base is route-20 (route-19 of ``runs/runs.csv`` with 17 hold delay cells added at
SRAM inputs after routing) with its own ECO, revision 0, which brings the RTL mends made after
route-20's sign-off onto it with the macros, pins and clock tree unchanged (``runs/mends.rst``).
Each figure below names the database and the command that gave it. Where no database is named, the
figure is that of route-20 before its ECO; the mended base's own figures are those of the README
(Targets and results) and of Revisions below.

Setup at SS, hold at FF, power and IR drop below are estimates, as are those of any database that
later replaces these, because the SRAM macros have only a typical timing view. That view stands in
at every corner with a 10% derate on the macros' cell delays from the constraints, while the setup
and hold checks at their pins keep the typical values. The macros' power is a fixed figure for each
macro, not a measurement (Power).

The mended base is signed off: its record run 2 of the sign-off (``signoff run
signoff/sorapiss_ilf.toml -j 4 --record`` on the build of commit 3ae2a40, ``runs/signoff.rst``) gave
SIGNOFF PASS, and the sign-off figures below from it name the mended base or its record run 2.
Route-20 was signed off before the mends (release run 2 at commit 7a4f50d); a figure that names
route-20 is from it or its flow. Revision 1 on the mended base is signed off too: its record run 2
gave SIGNOFF PASS (``runs/signoff.rst``), and its sign-off figures below name that run. Revision 2
is signed off as well (revision 2 record run 1), and its sign-off figures name that run. Other
figures of the revisions are those of their builds on the mended base at commit 3ae2a40 (Revisions).

Block and outline
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - die
     - 613.44 x 207.36 um, the core inset by 2.16 um on every side
     - ``doc/floorplan.rst``, DEF of route-20
   * - core
     - 609.12 x 203.04 um (123,675.7 um2), aspect 3:1
     - ``doc/floorplan.rst``, ``make utilization``
   * - macros
     - 24 ``fakeram_256x128`` and 10 ``fakeram_256x64``, 40,729.9 um2
     - ``doc/spec.rst``, ``make utilization``
   * - standard cells
     - 182,784 synthesized, 240,733 in the routed base without taps, fillers and decaps
     - ``runs/runs.csv``, ``make utilization`` on route-20
   * - routing layers
     - signals on M2 to M7, M1 for the cells, M8 and M9 for the supply mesh only
     - ``flow/config.mk``, ``doc/floorplan.rst``

The macros stand in columns across the block. From west to east there is the register block with the
clock entry and the link receivers, then the pre-SAO wall of 10 macro columns, SAO, the SAO-output wall,
the lanes with the coefficient column, and the egress writer at the east edge (``doc/floorplan.rst``).
The outline was frozen at the first RTL freeze and is held by ``flow/floorplan.py``. Route-17 and
route-18 were laid out on a core of 615.60 x 205.20 um, which broke the locked die area, and their
databases are not handed off (``runs/closure2.rst``).

Utilization
~~~~~~~~~~~

``make utilization`` (``flow/utilization.tcl``) counts the cells of each stage database against the
core. Logic cells are every standard cell other than taps, fillers and decaps, so they include clock,
repair and hold buffers. The macros' halos are the 2 um keep-outs of the macro placer
(``MACRO_PLACE_HALO``), taken as their union inside the core (48,162.9 um2 with the macros), which
leaves 75,512.8 um2 for cells. The sign-off's own utilization counts the cells' bounding box and is not
the same figure.

.. list-table:: Base, route-20, ``make utilization``
   :header-rows: 1

   * - stage
     - logic cells
     - logic area (um2)
     - logic, % of core less macros
     - logic, % of core less halos
     - all standard cells, % of core less halos
     - logic and macros, % of core
   * - floorplan
     - 183,263
     - 30,688.8
     - 37.00
     - 40.64
     - 41.26
     - 57.75
   * - placement
     - 207,201
     - 32,690.9
     - 39.41
     - 43.29
     - 43.92
     - 59.37
   * - clock tree
     - 236,324
     - 35,151.2
     - 42.38
     - 46.55
     - 47.17
     - 61.35
   * - global route
     - 244,100
     - 35,801.5
     - 43.16
     - 47.41
     - 48.03
     - 61.88
   * - detailed route
     - 240,733
     - 35,520.0
     - 42.82
     - 47.04
     - 99.77
     - 61.65

The floorplan, placement, clock tree and global route stages are those of place-29, cts-22 and
grt-35, which route-19 and route-20 share. The 16,136 taps (470.5 um2) are placed with the floorplan.
The routed stage of route-20 adds 102,948 fillers (2,131.5 um2) and 161,414 decaps (37,217.4 um2),
which fill the rows. The utilization of the revisions on route-20 has not been reported, since their
hand-off has not been built yet.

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

The tree is built inside the block. The port budgets below count from the mean register clock
arrival and not from the clock pin (``against = "mean"`` in ``signoff/sorapiss_ilf.limits.toml``), so
a chip-level timing model must carry the block's insertion delay. The Liberty views of the hand-off
are written with propagated clocks and the extracted wires. In route-20 the port registers lie within
33.3 ps of the mean at SS (routed stage report, ``build/flow/reports/route.rpt``).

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

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` (``flow/clock_report.tcl``) times a routed database at SS and at FF, one corner a
session, on extracted parasitics and with the functional constraints, as the routed stage report
does. Arrivals are late arrivals of the rising edge at the register clock pins, with the 5% late
derate of the constraints. Each register is put in the branch of the outermost clock gate above it,
or in the ungated tree. The four root gates of the back end and the egress have branches of over
1,000 registers and are listed alone. The 96 smaller gates (link entries, band store and bank heads)
are counted together. The four flops that drive a root gate's enable stand beside their gates, high on
the tree, and are listed apart.

.. list-table:: Base, route-20, ``make clock-report``, ``clk_core`` (arrival min / mean / max in ps)
   :header-rows: 1

   * - registers
     - pins
     - SS arrival
     - SS skew
     - FF arrival
     - FF skew
     - gate clock pin, SS / FF
   * - all
     - 43,641
     - 308.5 / 603.1 / 649.4
     - 340.9
     - 188.1 / 354.0 / 382.9
     - 194.8
     -
   * - all but the four enable flops
     - 43,637
     - 566.4 / 603.1 / 649.4
     - 83.0
     - 332.7 / 354.0 / 382.9
     - 50.2
     -
   * - ungated tree
     - 4,061
     - 567.6 / 600.5 / 618.3
     - 50.8
     - 338.2 / 351.8 / 362.1
     - 23.9
     -
   * - behind ``u_back.u_pass_gate``
     - 16,923
     - 590.8 / 611.3 / 630.1
     - 39.4
     - 342.0 / 356.2 / 369.4
     - 27.4
     - 301.6 / 181.8
   * - behind ``u_back.u_lane_gate``
     - 4,960
     - 583.5 / 600.9 / 619.4
     - 35.9
     - 342.0 / 354.6 / 364.6
     - 22.6
     - 315.2 / 193.0
   * - behind ``u_back.u_sao_gate``
     - 2,685
     - 595.1 / 600.6 / 606.6
     - 11.5
     - 353.9 / 359.4 / 364.2
     - 10.3
     - 418.2 / 257.4
   * - behind ``u_egress.u_clock_gate``
     - 1,925
     - 596.4 / 604.4 / 614.9
     - 18.5
     - 348.5 / 355.5 / 361.6
     - 13.1
     - 417.2 / 256.7
   * - behind the 96 smaller gates
     - 13,083
     - 566.4 / 594.5 / 649.4
     - 83.0
     - 332.7 / 350.3 / 382.9
     - 50.2
     -
   * - enable flops of the root gates
     - 4
     - 308.5 / 415.7 / 614.8
     - 306.3
     - 188.1 / 248.4 / 348.9
     - 160.8
     -

``clk_reg`` reaches 172 registers at 447.2 / 452.8 / 455.1 ps (7.8 ps of skew) at SS and 247.9 /
264.9 / 268.6 ps (20.8 ps) at FF.

The skew of the routed stage report (340.9 ps on route-20) is the spread of
all ``clk_core`` register pins, from the earliest to the latest, and not a skew between registers
that share a path. Its earliest pin is the pass-through gate's enable flop
(``u_back.pass_enable``), which is clocked at 308.5 ps beside its gate. Without the four enable flops
the spread is 83.0 ps at SS. Inside each root gate's branch the skew is 11.5 to 39.4 ps at SS, and
the branches' registers are clocked 182 to 310 ps after their gates. The widest skew inside one
smaller gate's branch is 47.2 ps (``u_ingress.g_dest[7].u_dest_gate``, 128 registers).

SRAM clock pins lead the ``clk_core`` register mean by the following (ps). The groups are those of
the stage report.

.. list-table:: Base, route-20, ``make clock-report``
   :header-rows: 1

   * - group
     - macros
     - lead at SS
     - lead at FF
   * - luma bands
     - 10
     - 0.1 to 51.8
     - -11.5 to 33.2
   * - chroma bands
     - 10
     - 24.6 to 66.6
     - 24.5 to 43.9
   * - carry
     - 2
     - 1.3 to 39.6
     - -4.2 to 24.2
   * - SAO and ALF parameters
     - 2
     - 32.8 to 84.4
     - 30.5 to 49.1
   * - SAO output
     - 8
     - 21.7 to 67.7
     - 6.4 to 30.8
   * - coefficients
     - 2
     - 44.8 to 73.0
     - 28.2 to 44.4

The worst clock-pin slews are these (ps). The kit's limit of 60 ps applies at TT, where the routed
stage of route-20 reads 54.7 ps at worst over 43,847 register and SRAM clock pins (a luma SRAM,
``make clock-pin-slew``).

.. list-table:: Base, route-20, ``make clock-report``
   :header-rows: 1

   * - clock pins
     - SS
     - FF
   * - registers of the ungated tree
     - 41.9
     - 27.6
   * - registers behind the pass-through, lanes', SAO and egress gates
     - 37.0, 47.0, 37.3, 37.0
     - 23.9, 34.7, 28.7, 26.1
   * - registers behind the smaller gates
     - 48.4
     - 40.2
   * - enable flops of the root gates
     - 37.5
     - 32.8
   * - ``clk_reg`` registers
     - 25.3
     - 14.4
   * - SRAMs: luma, chroma, carry, parameters, SAO output, coefficients
     - 84.6, 82.9, 79.7, 78.1, 82.7, 78.6
     - 39.7, 38.0, 36.0, 34.7, 38.0, 34.9

The revisions add flops on existing clock leaves (the ten ``u_scheduler.mask`` flops of revision 1
and the ``u_core_regs.alf_gate`` flop of revision 2) and leave the tree as it was. Their clock
reports (``make clock-report REV=N``) are committed as ``handoff/rev1/clock.rpt`` and
``handoff/rev2/clock.rpt`` and differ from the base's by at most 4.4 ps in any group's arrival
figure (the latest ungated register of revision 2, 623.1 against 618.7 ps at SS; builds of commit
3ae2a40). The clock figures
of their routed stage reports at SS are these (``build/eco/revN/flow/reports/route.rpt``).

.. list-table:: Routed stage reports at SS (ps), commit 3ae2a40
   :header-rows: 1

   * - figure
     - base (route-20 with revision 0)
     - revision 1
     - revision 2
   * - ``clk_core`` register pins
     - 43,640
     - 43,650
     - 43,651
   * - arrival earliest / mean / latest
     - 308.6 / 603.3 / 649.4
     - 308.6 / 603.4 / 649.4
     - 309.0 / 603.8 / 649.4
   * - skew
     - 340.8
     - 340.8
     - 340.4
   * - SRAM clock pins' lead on the mean
     - 0.4 to 84.6
     - 0.4 to 84.7
     - 0.8 to 85.0
   * - port registers from the mean, at most
     - 33.5
     - 33.5
     - 33.8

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

A reset of one domain alone does the following (``doc/spec.rst``, ``doc/interface.rst``, whose reset
table gives the edge at which each port acts after the fall):

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - The links stop (credits low, ``ingK_valid`` ignored), and FIFO contents and partial packets are
       discarded. The AXI slice starts no write after the edge of the reset table, completes every
       started write and collects every B, and then resets. The core domain stays in reset until the
       drain has ended, which with a stalled fabric lasts until the fabric responds or
       ``rst_fabric_n`` is asserted. ``clk_reg`` registers keep their values, and a core-domain
       access waits for its ``reg_ack`` until the core domain is out of reset.
   * - ``rst_reg_n``
     - An access in flight that has no ``reg_ack`` by the edge of the reset table is dropped and must
       be repeated. Core-domain registers keep their values, and the links and the AXI port are
       unaffected.
   * - ``rst_fabric_n``
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are sampled low from the edge of the reset
       table, and started writes are forgotten. Links and register port behave as for ``rst_core_n``.

Each core's export port must be held in reset while ``rst_core_n`` or ``rst_fabric_n`` is asserted,
and must be out of reset before software sets that core's ``LINK_EN`` bit. After a reset of the core
domain, software writes the core-domain registers and the coefficient copies again and sets
``LINK_EN`` last. Each core then starts again with the first packet of a tag-0 picture.
``RST_STATUS`` bit 0 shows the core domain's reset state a few ``clk_reg`` cycles late.

The reset inputs have no budget. They are bounded by ``set_max_delay`` of two ``clk_core`` periods
(1,481.4 ps) from the pin to the synchronizers, with no hold check, because the shortest reset lasts 8
``clk_core`` cycles (``flow/sdc/func.sdc``, ``runs/reset_bound.rst``). A fall therefore reaches a
``clk_core`` synchronizer before the third ``clk_core`` edge after it, and the credit, AXI and
unit-reset flops behind it, timed as clocked paths from the synchronizer, act at the fourth edge at
the latest. The bound is shorter than a ``clk_reg`` period, so a fall of ``rst_reg_n`` reaches its
synchronizer before the second ``clk_reg`` edge and clears ``reg_ack`` at the third. These give the
edge counts of the reset table in ``doc/interface.rst``. The reset pins expect a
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
slices' port registers along the east edge (``flow/port_regions.tcl``). On the mended base the
sign-off's slack check meets setup and hold against these budgets in both modes (Hand-off, Timing),
and its clocks check reads the port registers within 33.7 ps of the mean at SS. The
sign-off's slack check meets them on revision 1 (revision 1 record run 2) and revision 2 (revision
2 record run 1) as well.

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
   * - static IR drop of the mended base, limit 3% a rail
     - 1.91% on VDD (13.4 mV), 2.07% on VSS (14.5 mV), as on route-20
     - base record run 2 (``runs/signoff.rst``)
   * - static IR drop of revision 1, limit 3% a rail
     - 1.91% on VDD (13.4 mV), 2.07% on VSS (14.5 mV)
     - revision 1 record run 2 (``runs/signoff.rst``)
   * - static IR drop of revision 2, limit 3% a rail
     - 1.91% on VDD (13.4 mV), 2.07% on VSS (14.5 mV)
     - revision 2 record run 1 (``runs/signoff.rst``)
   * - power of the mended base on the workload at TT
     - 138.52 mW (route-20: 138.49 mW)
     - base record run 2
   * - revision 1: power on the workload at TT
     - 138.548 mW on the mended base (revision 1 of route-20: 138.52 mW)
     - revision 1 record run 2 (``runs/signoff.rst``)
   * - revision 2: power on the workload at TT
     - 138.569 mW on the mended base
     - revision 2 record run 1 (``runs/signoff.rst``)
   * - base: standard-cell power at TT, idle against busy
     - 15.272 mW against 131.162 mW (11.6%, limit 15%); route-20: 15.269 mW against 131.146 mW
     - ``make eco-power REV=0`` on the mended base (commit 3ae2a40); ``make idle-power`` on route-20
   * - revision 2: idle against busy
     - 15.303 mW against 131.211 mW (11.7%), the same with ``CTRL.ALF_GATE`` clear or set
     - ``make eco-power REV=2`` on revision 2's routed database of the mended base (commit 3ae2a40)
   * - revision 2: 1,000 cycles of an ALF-off picture
     - 107.986 mW with ``CTRL.ALF_GATE`` clear, 87.139 mW with it set
     - the same run

The idle and busy windows come from the workload run, which is ALF-on, so the bit changes neither.
Revision 1's idle and busy windows have not been measured; its workload power is the sign-off's.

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

There are 40 chains, stitched at placement, which route-20 shares with route-19. Chains 0 to 38 hold
1,118 or 1,119 flops each and chain 39 holds 168 (``scan_chains.txt`` of the layout's reports). The
``clk_core`` flops are cut into 39 horizontal bands of equal count, and each chain runs east and back
so that both ends lie near the scan pins on the west edge. The first stages of the synchronizers and
the reset synchronizers' flops are not scanned. Each stage inverts the value that it shifts, since the
scan flop has only an inverted output (``flow/scan_stitch.tcl``).

To shift, ``scan_en`` and ``scan_mode`` are held at 1 and both clocks run at the 5.0 ns (200 MHz) of
the shift constraints, chain 39 on ``clk_reg`` and the others on ``clk_core``. The clock gates are
then held open by their test enable, and the resets do not reach the flops (``flow/sdc/shift.sdc``).
``make scan-sim`` shifts a pattern through all 40 chains of the routed netlist, and passed on
route-20 after its release run 1 (``make signoff`` runs it; ``make eco-scan-sim REV=0`` stands for
it on the mended base). ``make eco-scan-sim REV=0``, ``REV=1``
and ``REV=2`` shift through all 40 chains of the mended base and of each revision on it and pass
(Revisions).

Revisions
---------

Two late revisions follow as ECOs (``eco.rst``): revision 1 on the routed base and revision 2 on the
routed revision 1. Ports, pins, macros and the clock tree are the same in all three databases, and
the new flops join existing clock leaves. The abstract of each revision is to equal the base's byte
for byte, which the sign-off proves through ``[[rebuilt]]``: 11 of 11 in revision 1's record run
2 and in revision 2's record run 1.

Revision 1 changes the order in which ready segments issue, and nothing at the ports. The credit rule
is as follows (``spec.rst``, Revision 1: low-credit issue):

- A link is low while its free-credit count, the credit pulses sent less the words received as the
  stitcher counts them, is 2 or less. The threshold is fixed for every ``CREDIT_INIT``.
- A segment is low when a low link has sent a header for either of its sides. The flag is registered,
  so it follows the credit counts one cycle late.
- The oldest picture in flight with a ready segment is served first. Within it the oldest ready low
  segment issues, and otherwise the oldest ready segment, as in the base.
- At a granted count of 1 or 2 every link is low, and the order is that of the base. While a segment
  is ready, at most 15 low segments issue ahead of it.

The core's side of the link is unchanged. A testbench that checks the write order should compare it
only while the credit counts are steady, because the stitcher's count lags the core's by one or two
cycles (``interface.rst``, AXI write master).

Revision 2 adds ``CTRL.ALF_GATE`` (``0x0100`` bit 8, reset 0, in the ``clk_core`` domain), which stops
the clock of the filter lanes' arithmetic while only ALF-off segments are in the back end. In the base
and in revision 1 the bit reads 0 and writes to it are ignored. The bit never changes an output, and
is not held per picture or per segment. From the second ``clk_core`` cycle after the core end performs
the write, the new value applies to every segment in the back end and to every segment offered later.
With the bit set, an ALF-on segment keeps the arithmetic running from its offer until its last block
has left the lanes (``interface.rst``, Requests that meet). With the bit at 0, revision 2 behaves as
revision 1. With it set, the standard cells took 87.139 mW in an ALF-off picture against 107.986 mW
with it clear, on revision 2's routed database (Power).

Revision 1 was built on the mended base by ``make eco REV=1`` with its own patch
(``eco/rev1/patch.sv`` and ``patch.map``), which adds the mask logic and its ten flops to the
scheduler and copies no cone (``eco.rst``, A revision's own patch). Revision 2 was built on the
routed revision 1 by ``make eco REV=2``. All three ECOs are those of commit 3ae2a40 (runs eco0-7,
eco1-2 and eco2-2, ``runs/mends.rst``), and each routed netlist was proved equal to its revision's
synthesized netlist, register by register (``make eco-equiv REV=N``). The figures below are those of
the routed stage reports (``build/eco/revN/flow/reports/route.rpt``), of
``build/eco/revN/flow/reports/changes_start.txt`` and ``changes_base.txt``, and of the checks named.

.. list-table::
   :header-rows: 1

   * - figure
     - base (route-20 with revision 0)
     - revision 1
     - revision 2
   * - setup at SS, hold at FF, routed stage report
     - +0.5 ps, +5.1 ps
     - +0.5 ps, +5.1 ps
     - +2.0 ps, +5.1 ps
   * - cells of the routed stage
     - 240,781
     - 240,947
     - 241,075
   * - router violations
     - 0
     - 0
     - 0
   * - new flops
     - none; ``u_back.u_chroma.last_seg`` removed
     - 10 (``u_scheduler.mask``)
     - 1 (``u_core_regs.alf_gate``)
   * - cells added, removed, resized, moved against the start
     - 1,197, 565, 1,367, 115 against route-20
     - 166, 0, 217, 32
     - 138, 10, 263, 19
   * - cells added, removed, resized, moved against the base
     -
     - 166, 0, 217, 32
     - 304, 10, 473, 51
   * - limits of the revision's sign-off (1% of the start's cells for moves)
     -
     - 300 added, 2,413 moved
     - 300 added, 2,415 moved
   * - sign-off: setup at SS, hold at FF
     - +4.9 ps, +5.8 ps, SIGNOFF PASS (base record run 2)
     - +5.0 ps, +5.7 ps, SIGNOFF PASS (revision 1 record run 2)
     - +4.7 ps, +5.7 ps, SIGNOFF PASS (revision 2 record run 1)
   * - scan shift through the 40 chains
     - pass, 1,183 cycles (``make eco-scan-sim REV=0``)
     - pass, 1,189 cycles (``make eco-scan-sim REV=1``)
     - pass, 1,189 cycles (``make eco-scan-sim REV=2``)

Against its start, each revision stays within the 300 cells that may be added and the cells that may
be moved. These figures are the layout tool's. The mended base is signed off (base record run 2,
whose frozen check read 1,197 cells added, 565 removed, 1,367 resized and 115 moved against
route-20), and so is revision 1 (revision 1 record run 2, whose frozen check passed 5 of 5 within
the limits above), and so is revision 2 (revision 2 record run 1, whose frozen check read 138
added and 19 moved against revision 1); both runs are in ``runs/signoff.rst``.

Hand-off
--------

``make handoff`` writes the hand-off of the base, and ``make handoff REV=N`` that of revision N, into
``build/handoff/base`` and ``build/handoff/revN``. It reads the final database after fill of
``build/flow`` or ``build/eco/revN/flow`` (``HANDOFF_FLOW`` names another folder) and never starts the
flow. A missing input stops it with the file's name. Each timing view and its parasitics are written
in a session of their own, from the functional constraints without their driving cells, because
these would otherwise be counted into every arc of the model.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - built by
     - size, base
   * - ``sorapiss_ilf.odb``, ``sorapiss_ilf.def``
     - final database and its DEF
     - copies of the flow's ``6_1_fill.odb`` and ``6_final.def``
     - 569 MB, 334 MB
   * - ``sorapiss_ilf.v``
     - netlist without tap, filler and decap cells
     - ``make views`` (``flow/write_views.tcl``)
     - 51.5 MB
   * - ``sorapiss_ilf.gds``
     - layout with fill
     - copy of the flow's ``6_final.gds``
     - 382 MB
   * - ``sorapiss_ilf.lef``
     - abstract, with the occupied layers blocked
     - ``make views``
     - 252 kB
   * - ``sorapiss_ilf_SS.spef``, ``_TT``, ``_FF``
     - extracted parasitics, one session a corner
     - ``make views``
     - 425 MB each
   * - ``sorapiss_ilf_SS.lib``, ``_TT``, ``_FF``, and ``.lib.gz``
     - timing model of functional mode at each corner, with propagated clocks and extracted wires
     - ``make views``
     - 4.0 MB each, 1.0 MB compressed
   * - ``sorapiss_ilf_func.sdc``, ``sorapiss_ilf_shift.sdc``
     - constraints of both modes
     - copies of ``flow/sdc``
     - 4 kB each
   * - ``timing/MODE_CORNER_setup.rpt``, ``_hold.rpt``
     - the 20 worst paths of each mode and corner, and a summary
     - the sign-off's reports where its output folder holds all of them, otherwise
       ``make timing-report`` (``flow/timing_report.tcl``) on the parasitics above; ``README``
       says which
     - 1.9 MB in all
   * - ``clock.rpt``
     - clock figures at SS and FF
     - ``make clock-report`` (``flow/clock_report.tcl``)
     - 7 kB
   * - ``utilization.rpt``
     - cells against the core at each stage
     - ``make utilization`` (``flow/utilization.tcl``)
     - 2 kB
   * - ``power/``
     - power reports, where they exist: the idle and busy windows, for revision 2 also the ALF-off
       window, each with ``CTRL.ALF_GATE`` clear and set, and the sign-off's workload power as
       ``workload.log``
     - ``make idle-power`` (base), ``make eco-power REV=N`` and the sign-off's power check;
       ``README`` names those not measured and those older than the database
     - 7 kB (base)
   * - ``changes_start*.txt``, ``changes/``
     - a revision's counts and lists of cells added, removed, resized and moved, against its start
       and against the base
     - ``make eco REV=N``
     -

``make handoff-views`` builds the LEF, the Liberty, the clock and utilization reports and a
revision's change lists alone, in about a minute, and ``make signoff`` runs it first.
``make handoff-commit`` copies these into ``handoff/`` (``handoff/README.rst``), and the sign-off
proves each committed file equal to the one just built. The hand-offs of the mended base and of
both revisions on it, built at commit 3ae2a40, are committed under ``handoff/``. The check of the
committed files (``[[rebuilt]]``) passed 11 of 11 for the mended base in its record run 2 and for
revision 1 in its record run 2, and for revision 2 in its record run 1.

The Liberty is committed compressed, without a file name or time in the header, and the abstract
and the models lose the first line, which names the program that wrote them. There is no timing
model of shift mode. Every file of the hand-off came out the same byte for byte when built twice.
The database, DEF, GDS, netlist and parasitics are too large to commit and are rebuilt by
``make handoff``.

Timing
~~~~~~

The mended base's record run 2 of the sign-off timed it in both modes at every corner: the slack
check passed 42 of 42 items, and electrical, clocks (16 of 16), sdc (21 of 21), constrained (19 of
19) and exceptions (3 of 3) passed (``runs/signoff.rst``).

.. list-table:: Mended base, worst slack of the sign-off's slack check (base record run 2)
   :header-rows: 1

   * - mode
     - setup at SS
     - setup at TT
     - setup at FF
     - hold at SS
     - hold at TT
     - hold at FF
   * - ``func``
     - +4.9 ps
     - +108.7 ps
     - +147.8 ps
     - +18.3 ps
     - +12.0 ps
     - +5.8 ps
   * - ``shift``
     - +3.07 ns
     - +3.34 ns
     - +3.48 ns
     - +18.3 ps
     - +12.0 ps
     - +5.8 ps

Route-20 read +8.7 ps of setup at SS and +5.8 ps of hold at FF in its release run 1, before the
mends.

The sign-off read -0.7 ps of hold at FF on route-19 at a carry SRAM's write data, where the routed
stage report read over +5 ps. The hold stage after routing now keeps 12 ps at SRAM inputs (commit
f8d2329), which gave route-20 its 17 delay cells, and the sign-off's slack check reads +5.8 ps of hold
at FF on it and on the mended base. On revision 1 of the mended base the slack check of its record
run 2 read setup +5.0 ps at SS and hold +5.7 ps at FF, and on revision 2 that of its record run 1
read +4.7 ps and +5.7 ps. Before the mends, the slack check on the
revisions of route-20, run without the rest of the release run, read setup +9.5 ps and hold
+5.7 ps on revision 1, and +6.5 ps and +6.2 ps on revision 2 (Revisions).

The timing reports of a hand-off come from the sign-off's output folder when it holds all of them,
and otherwise from ``flow/timing_report.tcl``, one mode and corner a session on the corner's
parasitics of the views, with the constraints of the mode. Each session picks its own register at
the mean arrival for the port budgets, as the sign-off does, so a figure can differ by a few
picoseconds from the routed stage report, which times both corners in one session. Figures of
``flow/timing_report.tcl`` on route-20 and on the revisions are not given here.
