Density limits for the late changes
===================================

Both late changes add cells near the scheduler and near the lanes' root clock gate, and at most 1% of
the instances may move when they are legalized. After the first global placement the flow draws a box
round the middle 90% of the scheduler's cells and a box of 15 um about the lane gate, and limits the
density in both with a placement blockage of 40% maximum density while the cells are spread.

The first run kept those blockages to the end of placement, and the detailed placer stopped:

.. code-block:: text

   [WARNING DPL-9532] 488 of them are fixed and lie under a placement blockage, first
   PHY_EDGE_ROW_680_6_Left_4703. Make the blockage -soft, or leave these cells out of it.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The legality check takes a blockage with a density limit for a hard one, and the fixed tap cells lie
under it. A soft blockage cannot carry a density limit. The limits are only needed while the global
placer spreads the cells, so ``flow/global_placement_done.tcl`` removes them after global placement,
before legalization. The spread stays.

.. list-table::
   :header-rows: 1

   * - run
     - detailed placement
     - scheduler box
     - lane gate box
   * - blockages kept
     - DPL-0033
     - 
     - 
   * - blockages removed after global placement
     - legal
     - 32 to 62% full, 3,100 um2 or more free
     - 20 to 25% full, about 700 um2 free

``check_floorplan.py`` requires each box to stay under 70% full with at least 90 um2 free (300 cells
of a scan flop's size). The failing run was repeated on the RTL with ``POST_GLOBAL_PLACE_TCL`` left
empty, in a flow variant of its own.
