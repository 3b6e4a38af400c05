Placement density
=================

The core is sized by the macros, so the cells fill only about 40% of the free rows. At the stock target
density of 0.55 the global placer spread the units over the whole free area, and long wires made a good
part of the failing paths (the coefficient read crossed 500 ps of buffered wire into one lane).

We placed the same floorplan database at three target densities, with nothing else changed:

.. list-table::
   :header-rows: 1

   * - netlist
     - density
     - WNS (ps)
     - TNS (ns)
     - placed cells
   * - 206,795 cells
     - 0.55
     - -322.3
     - -196.3
     - 235,905
   * - 206,795 cells
     - 0.70
     - -256.1
     - -150.8
     - 232,625
   * - 193,472 cells
     - 0.55
     - -447.9
     - -156.9
     - 219,898
   * - 193,472 cells
     - 0.70
     - -291.0
     - -69.5
     - 218,505
   * - 193,472 cells
     - 0.80
     - -334.1
     - -91.2
     - 217,704

At 0.70 both netlists gained 66 to 157 ps of WNS and most of their TNS, and 0.80 was worse again, so
``PLACE_DENSITY`` is 0.70. Runs of the same settings on slightly different netlists still moved by
up to 160 ps on the worst group (``u_ingress.read_ptr`` into the crossbar), so a single run decides
little below that.
