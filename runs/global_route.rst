Global route capacity
=====================

The first global route of the tree of run cts-01 kept the platform's layer adjustment of 0.25 on every
layer and ended its 30 rounds with 11,395 overflowing tracks:

.. code-block:: text

   M2             2171509        430902           19.84%             2 /  0 / 1219
   M4             2387169        741876           31.08%             3 /  0 / 1837
   M6             2065545        903368           43.74%             3 /  0 / 7554
   Total         15386967       4282959           27.83%             8 /  5 / 11395

All of it is horizontal and lies between x = 50 and 225 um, over the pre-SAO wall. The macros block M1
to M4, so over the columns M6 is the only east-west layer for the buses across the wall, and in the
channels M2 and M4 carry the crossbar and the macro pins. The layers as a whole are only 28% used.

The adjustment is now set in ``flow/global_route_setup.tcl`` (``PRE_GLOBAL_ROUTE_TCL``), since the one of
the floorplan is kept in the database. The global router also gets 60 rounds in place of 30.

.. list-table::
   :header-rows: 1

   * - run
     - M2, M3
     - M4
     - M5 to M7
     - overflow
   * - grt-01
     - 0.25
     - 0.25
     - 0.25
     - 11,395
   * - grt-02
     - 0.25
     - 0.25
     - 0.05
     - 718
   * - grt-03
     - 0.15
     - 0.15
     - 0
     - 195
   * - grt-04
     - 0.15
     - 0
     - 0
     - 11
   * - grt-05
     - 0.10
     - 0
     - 0
     - 6
   * - grt-06
     - 0.05
     - 0
     - 0
     - 1
   * - grt-07, 100 rounds
     - 0.05 (M3 0)
     - 0
     - 0
     - 1

Runs grt-02 and grt-04 are counted from their logs only. The global route of grt-02 ran on the tree of
a failed run, and a second route wrote into the same log and database while grt-04 ran, so their
timing is not recorded. Runs grt-03, grt-05 and grt-06 were each alone, and their slack stayed between -70 and -53 ps.

The last overflowing track is on M2 at (82.7, 209.2) um, in the top row under the pins of link 1,
which stand one every 0.37 um on the north edge:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:ing1_data[22] net:ing1_data[30] net:ing1_data[37] ...
     comment: capacity:26 usage:26 congestion:1
     bbox = (82.6500, 209.1900) - (83.2200, 209.7600) on Layer -

A smaller adjustment leaves the detailed router less room for pin access on M2 and M3, so the router's
violations decide whether these values can stay. Widening the channels of the wall, or holding the
placer's density down in them, would lower the demand there instead.
