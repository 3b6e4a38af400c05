ALF parameter store moved into the pre-SAO wall
===============================================

The plan stood the ALF parameter store back to back with the coefficient column among the lanes. At the
third placement of the RTL the worst path of the block ran into it:

.. code-block:: text

   worst ps   ends   start group -> end group
     -447.9     15   u_ingress.alf_data -> u_band_store.u_alf_store.u_macro
     -214.9      1   u_back.u_chroma.position -> u_band_store.u_alf_store.u_macro
     -143.4      1   u_ingress.g_dest[*].dest_addr_q -> u_band_store.u_alf_store.u_macro

The store belongs to the band store. The link receivers write it at the west end of the block and the
segment stream reads it with the descriptor, like the SAO parameter store, so its write data and address
crossed about 300 um of the block in one cycle.

We moved it into the pre-SAO wall, in a column of its own (C3, MY) back to back with the column that
holds the SAO parameters, and left the coefficient column alone among the lanes. The wall now has ten
columns in five pairs, so the first chroma column faces west, towards the link receivers.

.. list-table::
   :header-rows: 1

   * - run
     - worst path into the ALF store (ps)
     - WNS (ps)
     - TNS (ns)
   * - store among the lanes, density 0.55
     - -447.9
     - -447.9
     - -156.9
   * - store in the wall, density 0.70
     - none failing
     - -242.2
     - -147.7

The second run also had the new logic shares and the new density, and the RTL had changed slightly in
between (193,472 and 193,777 cells), so only the disappearance of the ALF store paths is due to the
move.
