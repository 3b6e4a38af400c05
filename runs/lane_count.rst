Luma lane count
===============

The plan puts about 82,000 cells at four luma lanes and about 50,000 at two. We synthesized the RTL
of commit 4bfb0fa at both lane counts with the same script and constraints. The lane count is a
``localparam`` of ``rtl/sorapiss_ilf.sv``.

.. list-table:: Cells by module type, synthesis, commit 4bfb0fa
   :header-rows: 1

   * - module
     - four lanes
     - two lanes
   * - ``ilf_luma_lane`` (all lanes)
     - 50,990
     - 27,375
   * - ``ilf_ingress``
     - 32,546
     - 32,516
   * - ``ilf_classifier_column`` (four columns)
     - 23,825
     - 23,790
   * - ``ilf_back_chroma``, ``ilf_chroma_lane``, ``ilf_ccalf``, ``ilf_ccalf_taps``
     - 31,375
     - 31,390
   * - ``ilf_sao``
     - 13,248
     - 12,610
   * - ``ilf_back_column`` (four columns)
     - 12,121
     - 12,429
   * - ``ilf_back_out``
     - 12,182
     - 12,242
   * - everything else
     - 34,041
     - 32,944
   * - total (synthesis summary)
     - 210,328
     - 185,296

Two lanes is the accepted value nearest 82,000, so the design is built with two. The count stays
2.3 times the plan's figure. The lanes are only a quarter of the netlist. The rest that is over the
plan sits in units whose size does not follow the lane count: the ingress (8,192 flops of link FIFO
storage with its read muxes and the crossbar to 22 banks), the four classifier columns, the chroma
path and the output stage. No function was cut or added to move the count.

The bench passes all 12 runs at two lanes. The workload run gives 8.020 cycles a block against the
goal of 4.0, as expected at half the lanes, so ``bench_cycles_per_block`` stays open.

Placement of the two-lane netlist, run place-10 of ``runs.csv``, at the slow corner with ideal
clocks:

.. code-block:: text

   place: cells 208321 area 31557 um2 slvt 8.1% wns -207.8 ps tns -54622.4 ps hold 18.6 ps

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - WNS (ps)
     - TNS (ns)
     - utilization after placement
   * - place-09, four lanes, commit e1603d9
     - 207,259
     - -272.1
     - -74.5
     - 58%
   * - CI placement, four lanes, commit c185668
     - not kept
     - -284.8
     - -61.5
     - 59%
   * - place-10, two lanes, commit 7835d57
     - 185,296
     - -207.8
     - -54.6
     - 59%
