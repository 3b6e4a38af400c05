Scan enable slew and repair after placement
============================================

The first full sign-off failed electrical on 95 scan enable pins at SS, in both modes, with slews up
to 0.478 ns against the 0.32 ns limit. The flow's routed report saw none of them. Both modes hold
``scan_en`` at a constant by case analysis, and the timer gives a net under a constant no slew, so
the flow's repairs never looked at the enable tree. The sign-off checks slews on every net. With
``scan_en`` freed in the flow's own routed timing, route-05 shows the same class of miss:

.. code-block:: text

   scan_en: 142 SE pins over 320 ps at the slow corner, worst 494.4 ps

The worst nets were long stretches of the tree that an INVx1 drove, 23 fF of wire on seven SE pins
(``rebuffer2310``).

Changes
-------

- Route (route-06). The repair after detailed routing runs with ``scan_en`` free, with a slew margin
  of 15% for the buffers that it adds. ``scan_en`` has no input delay, so no new timed path appears.
- Placement (place-20 onwards). A hook after the placement's buffering buffers the enable tree with
  ``scan_en`` free and a 20% slew margin, and then repairs setup on the placed netlist with ideal
  clocks. Hold still waits for the tree.
- Every stage report after the tree now prints the ``scan_en`` line, and ``make route`` fails if any
  SE pin is over the limit. That gate fails on route-05, as above. On the estimates of the tree stage the worst SE
  pin of cts-13 reads 228.5 ps, and on the global route of grt-21 216 pins are over (382.6 ps); the
  repair after detailed routing brings them back under the limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - cells
     - WNS ps
     - TNS ns
     - hold ps
     - notes
   * - place-19
     - placement
     - 202,652
     - -196.6
     - -20.1
     - -4.7 (ideal)
     - RTL of 39ee54d, no repair before the tree
   * - place-20
     - placement
     - 202,064
     - -14.3
     - -0.01
     - -4.4 (ideal)
     - one end, from the ingress read pointer into a link head; SLVT 5.4%
   * - cts-13
     - clock tree
     - 226,124
     - -42.6
     - -1.5
     - +5.1
     - repair stops at ICG enables and chroma products (cts-12: +1.5 ps)
   * - grt-21
     - global route
     - 236,393
     - -61.7
     - -2.8
     - +2.6
     - no overflow; port registers within 20.6 ps of the mean
   * - route-06
     - detailed route
     - 234,966
     - -16.7
     - -0.21
     - +8.8
     - route-05's global route, repair with ``scan_en`` free; worst SE slew 287.7 ps
   * - route-07
     - detailed route
     - 236,417
     - +2.1
     - 0
     - -2.3
     - 0 router violations; worst SE slew 292.7 ps; SLVT 7.2% of 236,992 cells

The repair after placement costs no area. It resized 97,765 cells, removed 5,373 buffers and added
5,205, for 0.1% less area, and the placed cell area fell from 31,578 to 31,496 um2. The tree stage comes out
worse than cts-12, since its repair stops once the miss is over 4% of the period, but global and
detailed routing repair the rest. The routed layout ends with the SLVT share at 7.2%, against 15.7%
in route-05.

The sign-off's ``--only electrical,slack`` on each routed layout:

.. list-table::
   :header-rows: 1

   * - layout
     - worst slew at SS
     - setup at SS
     - hold at SS
     - hold at FF
   * - route-05
     - 0.478 ns (95 pins over)
     - -2.2 ps, 6 ends
     - +12.9 ps
     - +2.6 ps
   * - route-06
     - 0.282 ns
     - -8.0 ps
     - +12.9 ps
     - +1.8 ps
   * - route-07
     - 0.285 ns
     - -2.4 ps, 5 ends
     - +2.2 ps
     - +4.9 ps

route-07 is the layout that we keep. The flow's stage report after routing reads +2.1 ps for setup
and -2.3 ps for hold at the fast corner (from ``ing3_data[17]`` into ``u_ingress.port_data[401]``),
where the sign-off's extraction reads -2.4 ps and +4.9 ps.

Link inputs
-----------

Four of the five setup misses run from a link pin into its port register. The sign-off's worst one:

.. code-block:: text

   0.6347  u_back.u_out.luma_info[3][8]$_DFF_P_/CLK   (reference register at the mean arrival)
   0.3700  1.0047  input external delay
   0.0520  1.0567  ing2_data[52] (in)
   0.0999  1.1566  rebuffer19833/Y (BUFx4_ASAP7_75t_R)
   0.0821  1.2386  hold48655/Y (BUFx4_ASAP7_75t_R)
   0.5487          u_ingress.port_data[308]$_DFF_P_/CLK (capture, early)
   -0.0024         slack (VIOLATED)

The reference register is clocked late (+5% derate) and the port register early (-5%), on branches
that part after the third level of the tree. That costs about 86 ps of the 0.37 ns left to the path.
The same derates work against hold at FF, which the hold buffer serves. The window that remains is
about as wide as the path with one hold buffer, so setup at SS and hold at FF cannot both gain much
without moving the port registers nearer their pins.
