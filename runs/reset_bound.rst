Reset synchronizers and the reset bound
=======================================

The reset ports are asynchronous and reach only synchronizers, so the constraints bound them with
``set_max_delay -ignore_clock_latency`` in place of a budget. At first the bound was one ``clk_core``
period (740.7 ps). The placer put the core and fabric reset synchronizers in the middle of the block,
where their outputs fan out, about 320 um from the reset pins, and the bound failed:

.. code-block:: text

   worst ps   ends   start group -> end group
     -185.6      1   rst_fabric_n -> u_fabric_reset.reset_stage2
     -181.9      1   rst_fabric_n -> u_fabric_reset.reset_stage1

We first kept every flop that a reset port reaches, with its second stage, in a region of 12 by 16 um
beside the reset pins. That made the reset paths short and everything behind the synchronizers long:

.. code-block:: text

   worst ps   ends   start group -> end group
     -596.4    281   u_drain_sync.sync_stage2 -> u_egress.entry2
     -595.5    281   u_drain_sync.sync_stage2 -> u_egress.entry1
   7779 failing endpoints in 308 groups, tns -1109155 ps

The region was dropped. The synchronizers stay where their loads pull them, and the bound is two
periods, with the reason written above it in ``flow/sdc/func.sdc``: the shortest reset
(``rst_fabric_n``) lasts 8 ``clk_core`` cycles, so an assertion that reaches every synchronizer flop
within two periods is seen in time. The release is timed by the synchronizers themselves.

.. list-table::
   :header-rows: 1

   * - run, same RTL snapshot
     - reset paths
     - WNS (ps)
     - TNS (ns)
   * - one-period bound, synchronizers free
     - -185.6
     - -333.2
     - -97.3
   * - one-period bound, synchronizers beside the pins
     - met
     - -596.4
     - -1109.2
   * - two-period bound, synchronizers free
     - met
     - -296.3
     - -58.3

The drain synchronizer's second stage drives the egress writer at the east edge directly, and the core
reset's second stage drives the synchronous reset of about 43,000 flops. Both want a registered copy
near their loads in the RTL, which would also let the synchronizers sit by their pins.
