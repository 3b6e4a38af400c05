Floorplan
=========

Sorapiss-ILF is laid out as one flat block in ASAP7. Data enter from the links on the north and south
edges, cross the pre-SAO wall, SAO and the SAO-output wall, and leave through the AXI port on the east
edge, so the macros stand in columns across the block in that order and the logic of each unit sits in
the gaps between the walls.

``flow/floorplan.py`` derives everything below from the synthesized netlist, and the layout scripts
(``flow/macros.tcl``, ``flow/pins.tcl``, ``flow/pdn.tcl``) place what the plan says. They find the macros
by their instance names in the netlist and the ports by name patterns, so nothing is placed by hand.

Outline
-------

The core is a rectangle three times as wide as it is tall, sized for 55% utilization at the start:

- The 24 macros of 256x128 are 16.72 by 84 um (1,404.5 um2 each) and the 10 of 256x64 are 16.72 by 42 um
  (702.2 um2 each), 40,730 um2 in all.
- The cell area is summed from the netlist with the slow-corner Liberty areas.
- The core area is (cells + macros) / 0.55. Its height is the square root of a third of that, rounded up
  to 2.16 um (8 rows of 0.27 um and 45 M4 tracks of 0.048 um), and its width is three heights, rounded
  to 0.432 um (8 sites and 9 M5 tracks).
- The height must also hold a two-high column of 170.16 um (two macros of 84 um and a gap of 2.16 um
  between them, which the pins at the macros' corners need to route) with 5 um of rows above and below
  it, so it is never less than 180.16 um. The script stops if the columns leave less than 100 um of the width for logic.
- The die is the core with 2.16 um on every side for the pins.

The plan's estimate of 11,500 um2 of cells gave a core of about 534 by 178 um. The RTL frozen at
commit 39ee54d synthesizes to 180,232 cells with 26,992 um2 of cells (``README.rst``), so the outline
grew. The planned cell count is corrected by unit in ``spec.rst`` (Size).

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - frozen netlist
   * - cells
     - about 82,000 (about 50,000 at two lanes)
     - 180,232
   * - cell area
     - 11,500 um2
     - 26,992 um2
   * - core
     - 534 x 178 um
     - 609.12 x 203.04 um
   * - die
     - 
     - 613.44 x 207.36 um
   * - utilization at the start
     - 55%
     - 54.8%
   * - rows above and below the columns
     - 5 um
     - 14.3 um at the chroma columns of four macros, 16.4 um at the others

The outline is fixed at RTL freeze. Until then it followed the netlist, and ``flow/check_floorplan.py``
holds it to 50 to 56% utilization and an aspect of 3.00 within 1%.

Macro columns
-------------

A 256x128 macro has all its signal pins on one long edge on M4. We keep every macro at R0 (pins west) or
MY (pins east), two high in columns, and stand the columns back to back in pairs, so that each channel
between pairs has pins on both sides. A channel is 12 um wide. The macro placer's halo of 2 um on each
side leaves 8 um of rows, enough for the link FIFOs, the crossbar write muxes and one stage of the
distributed read muxes.

.. list-table::
   :header-rows: 1

   * - column, west to east
     - orientation
     - banks, south to north
   * - C0
     - R0
     - chroma 9, 8, 7, 6
   * - C1
     - MY
     - chroma 5, 4, 3, 2
   * - C2
     - R0
     - chroma 1, 0, SAO parameters
   * - C3
     - MY
     - ALF parameters, at mid height
   * - L0
     - R0
     - luma 9, 8
   * - L1
     - MY
     - luma 7, 6
   * - L2
     - R0
     - luma 5, 4
   * - L3
     - MY
     - luma 3, 2
   * - L4
     - R0
     - luma 1, 0
   * - L5
     - MY
     - carry 0, 1
   * - O0
     - R0
     - SAO output 0, 4
   * - O1
     - MY
     - SAO output 1, 5
   * - O2
     - R0
     - SAO output 2, 6
   * - O3
     - MY
     - SAO output 3, 7
   * - K
     - R0
     - coefficient copies 0, 1

Channels stand between C1 and C2, C3 and L0, L1 and L2, L3 and L4, and O1 and O2. The banks of slot 9
stand furthest west, since the testbench measures the segment latency on the farthest bank. The first
chroma column faces the link receivers in the west region, the last luma column (L5) faces SAO with its
pins, and so does the first SAO-output column (O0). The last SAO-output column faces the lanes, and the
coefficient column stands in the middle of the lanes.

The ALF parameter store is written by the link receivers and read with the segment descriptor, like the
SAO parameter store, so it stands back to back with the SAO parameters in the pre-SAO wall. Among the
lanes, as first planned, its write data crossed 300 um of the block and missed the clock by 448 ps at
placement (``runs/alf_store.rst``).

The width left over by the columns goes to the logic between them in shares that follow the units' cell
areas at the first synthesis: SAO with the chroma lanes about 6,600 um2, the luma lanes with the
classifier and the output stage about 14,500 um2, and the egress about 1,100 um2. The link receivers
fill the wall's channels and the rows above and below it.

.. list-table::
   :header-rows: 1

   * - region
     - share
     - contents
   * - west
     - 30
     - register block, reset synchronizers, clock entry, link receivers
   * - pre-SAO wall
     - 
     - 10 columns, 4 channels
   * - SAO
     - 55
     - SAO, chroma lanes
   * - SAO-output wall
     - 
     - 4 columns, 1 channel
   * - lanes, west half
     - 60
     - classifier, two luma lanes
   * - coefficient column
     - 
     - 1 column
   * - lanes, east half
     - 60
     - two luma lanes, output stage
   * - egress
     - 25
     - egress writer, AXI slices

Pins
----

All pins are on M4 (west and east edges) or M5 (north and south edges), within the signal layers M1 to
M7.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - segment
   * - ``ing0_*`` to ``ing3_*``
     - north
     - a quarter of the pre-SAO wall each, link 0 furthest west
   * - ``ing4_*`` to ``ing7_*``
     - south
     - as links 0 to 3
   * - ``axi_*``
     - east
     - 160 um about the middle
   * - clocks and resets
     - west
     - 12 um about the middle
   * - ``reg_*``
     - west
     - above the clocks
   * - ``scan_*``
     - west
     - below the clocks

Each link brings 130 pins into about 48 um of edge, one pin every 0.37 um, which is 7 M5 tracks.

Clock
-----

``clk_core`` enters in the middle of the west edge. Its trunk runs east along the block's length, with
its buffers in the channels between the macro pairs, since the columns block M1 to M4. The root clock
gates of SAO, the lanes and the egress writer stand at the west end of their regions, early on the trunk,
each with its enable flop beside it. The SRAM wrappers' gates are taken off the tree so that the macro
clock pins lead the register mean by about 50 ps. ``clk_reg`` reaches only the west region.

Scan
----

After the floorplan every DFFHQN flop becomes the SDFH of the same drive, with ``scan_en`` on its SE pin.
The first stages of the synchronizers stay plain flops, and the reset synchronizers' flops have an
asynchronous set, which no scan flop has. After the first global placement the ``clk_core`` flops are
cut into 39 horizontal bands of equal count, one chain each, which run east along the lower half of the
band and back along the upper half, so that both ends lie near the scan pins on the west edge. The
``clk_reg`` flops form chain 39. Since SDFH has only QN, each stage inverts the value that it shifts.

The first netlists had 32 scan ports, and with 42,777 scan flops on 31 ``clk_core`` chains a chain held
up to 1,380 flops, over the limit of about 1,200. The interface now has 40 scan ports, so 39 chains of
at most 1,200 serve up to 46,800 ``clk_core`` flops.

Room for late changes
---------------------

Both late changes add cells near the scheduler and near the lanes' root clock gate. After the first
global placement the flow draws a box around the middle 90% of the scheduler's cells and a box of 15 um
about the lane gate, and holds them to 40% density while the cells are spread. ``check_floorplan.py``
requires each box to stay under 70% full and to keep room for 300 cells of a scan flop's size (90 um2).

Power grid
----------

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
     - 0.54 (rails)
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, also over the macros, where they join the macros' M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 21.6
     - joins M6 to M8, which run the same way
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and block pins, fed by the bumps

The macros' supply pins are horizontal M4 bars over the whole macro width, every 0.77 um, so each M5
strap that runs over a macro joins every bar it crosses.

The chip's bump array is taken to have a 40 um pitch, VDD and VSS alternating like a chequerboard, with
the block's first bump at (20, 20) um. Each bump feeds the M9 straps of its net under its 16 um pad, and
these points are the supply sources given to the sign-off (``signoff/sorapiss_ilf.bumps.toml``, written
by the floorplan script and checked against the layout by ``check_floorplan.py``). For the current outline
there are 55 VDD and 56 VSS source points.

Sizing. The densest area is the pre-SAO wall, at about 3 W/mm2 with the SRAM clocks ungated and about
half that with the wrappers' gates. At an average of 1.5 W/mm2 the block draws about 0.2 W, 0.28 A at
0.7 V, or about 7.5 mA for each of the 37 VDD bumps. An M9 strap of 1.6 um has 0.25 ohm/um, so the
current of one bump spread over two straps to 20 um either side drops about 10 mV (1.4%) on M9. That
leaves about 1.6% of the 3% limit for M8 to the rails, which is why the mesh keeps the full 1.6 um width
on both top layers. This is an estimate; the drop is measured by the sign-off's IR analysis on the routed
layout.

Routing layers
--------------

Signals route on M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` in ``flow/config.mk``), M1 is
left to the cells, and M8 and M9 carry only the supply mesh.
