Interface
=========

This is what is seen at the ports and registers of ``sorapiss_ilf``. Formats, the register map and the filtering rules are in ``spec.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 250 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, with AXI drain
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-domain reset
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - power-up and fabric reset: core domain and AXI slice at once
   * - ``ing0_valid`` to ``ing7_valid``
     - in
     - 1
     - clk_core
     - link word valid
   * - ``ing0_data`` to ``ing7_data``
     - in
     - 128
     - clk_core
     - link word
   * - ``ing0_credit`` to ``ing7_credit``
     - out
     - 1
     - clk_core
     - one credit returned per cycle high
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - clk_core
     - AXI4 write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - clk_core
     - 32-byte aligned
   * - ``axi_awid``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_awcache``, ``axi_awprot``
     - out
     - 4, 8, 3, 2, 4, 3
     - clk_core
     - 0, 0, 5, 1, 3, 0
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - clk_core
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - out
     - 256, 32, 1
     - clk_core
     - data, strobes, always 1
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - clk_core
     - write response handshake
   * - ``axi_bid``, ``axi_bresp``
     - in
     - 4, 2
     - clk_core
     - response
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - clk_reg
     - request, write (1) or read (0)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - clk_reg
     - byte address (bits 1:0 ignored), write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid with ``reg_ack``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - clk_core, clk_reg
     - scan shift enable, scan test mode; 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - clk_core, clk_reg
     - chains 0 to 30 on clk_core, chain 31 on clk_reg

Register port
-------------

The requester drives ``reg_req`` high with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four until it samples ``reg_ack`` high. The block raises ``reg_ack`` for exactly one ``clk_reg`` cycle; for a read, ``reg_rdata`` is valid in that cycle and 0 otherwise. The block accepts a request only on an edge where ``reg_req`` is high and ``reg_ack`` is low, so the requester may lower ``reg_req`` or present the next request in the cycle after the acknowledge. An access to an address that the map does not list is acknowledged, a write is ignored and a read returns 0.
