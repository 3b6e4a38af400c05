Interface
=========

``sorapiss_ilf`` takes boundary bands from eight cores over credit links, writes filtered samples to the frame buffer through an AXI4 write master, and is set up through a request/acknowledge register port. The links and the AXI port run on ``clk_core`` and the register port on ``clk_reg``. This page gives the behaviour at those ports. Word formats, the register map, the output positions and the minimum reset lengths are in ``spec.rst``.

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
     - 40
     - clk_core, clk_reg
     - chains 0 to 38 on clk_core, chain 39 on clk_reg

Ingress links
-------------

All link signals are driven and sampled on the rising edge of ``clk_core``. Below, "a word at edge n" is a word that the stitcher samples at edge n, and a credit pulse is counted at the edge at which the core samples ``ingK_credit`` high.

Credits and words
~~~~~~~~~~~~~~~~~

The rules at the port of link ``k``, with ``G`` the link's granted credit count:

- The core may present a word at edge n only if it has counted more credit pulses before edge n than it has presented words before edge n. A credit can therefore be spent at the edge after the one that brought it, at the earliest.
- While the link is enabled, the stitcher takes every word that is presented, one a cycle. There is no ready signal. The link is enabled while ``LINK_EN[k]`` is 1 and the core domain is out of reset. While it is disabled, ``ingK_credit`` is low and ``ingK_valid`` is ignored, with no error.
- Each word returns one credit pulse once it has left the link's FIFO. At each edge, the credit pulses sent minus the words taken is at most ``G``, and a core that keeps the first rule never makes it negative. Once all words of a link have been consumed, that difference is ``G`` again, which is the count that the testbench checks at the end of a test.
- The delay from a word to its returned credit is not fixed. Words wait for the band bank that they write, and a header waits at the head of its FIFO until it can take a slot (``spec.rst``, Scheduler), which stops that link's credits. A testbench must not expect a fixed return delay.

The table shows a link with ``G = 2``. The words of cycles 2 and 3 return their credits in cycles 5 and 6, which shows one possible delay. A word in cycle 1 would break the first rule.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - cycle
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``ingK_credit``
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
   * - ``ingK_valid``
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
   * - credits held by the core after the edge
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0

Initial grant
~~~~~~~~~~~~~

``G`` is taken from ``CREDIT_INIT`` when ``LINK_EN[k]`` goes from 0 to 1, mapped as the register map of ``spec.rst`` gives. From then on the stitcher drives one pulse a cycle until ``G`` pulses and the credits returned in the meantime have been sent, so ``ingK_credit`` stays high for a run of consecutive cycles. The first pulse comes before the ``reg_ack`` of the ``LINK_EN`` write.

- Writing 1 to a bit that is already set grants nothing. Only a reset of the core domain clears a ``LINK_EN`` bit.
- A later write of ``CREDIT_INIT`` changes nothing for a link that is already enabled.
- Each core's export port is held in reset while ``rst_core_n`` or ``rst_fabric_n`` is asserted. Software writes ``CREDIT_INIT`` first, and sets ``LINK_EN[k]`` only after core ``k``'s export port has left reset. Links ``NC * NR`` to 7 stay disabled and their ``ingK_valid`` is tied low.

Errors
~~~~~~

- A word that finds the link's FIFO full is dropped and sets ``ERR.LINK_OVF[k]``. Only a word sent without a credit can find the FIFO full. A word sent without a credit while the FIFO has room is taken, and nothing flags it.
- ``ERR.HEADER`` is set when the word that must start a side packet is not a header. It is also set by a header whose segment does not exist in the configured picture (``PIC_SIZE``, ``TILES``, ``COL_BD``, ``ROW_BD``), or whose side does not lie in tile ``k``.

After either error the stitcher's output and that link's credits are unspecified until the next reset of the core domain. The error bits are for diagnosis.

Export order
~~~~~~~~~~~~

Each core sends its side packets in the picture-wide export order of ``spec.rst``, one whole packet after the other, with idle cycles allowed anywhere. The timing between links is free. A core may be several packets ahead of another, and may start the next picture before the others have finished this one.

As an example, take a picture of 4 by 2 CTUs split into 2 by 2 tiles (``COL_BD[0] = 2``, ``ROW_BD[0] = 1``). Core 0 holds CTUs (0, 0) and (1, 0), core 1 holds (2, 0) and (3, 0), core 2 holds (0, 1) and (1, 1), and core 3 holds (2, 1) and (3, 1). The picture has six segments, sorted by the CTU on side 1 in raster order with ``V`` before ``H``:

.. list-table::
   :header-rows: 1

   * - ``seq``
     - segment
     - CTU on side 1
     - side 0 from
     - side 1 from
     - predecessor on its strip
   * - 0
     - V(0, 0)
     - (2, 0)
     - core 0
     - core 1
     - none
   * - 1
     - H(0, 0)
     - (0, 1)
     - core 0
     - core 2
     - none
   * - 2
     - H(0, 1)
     - (1, 1)
     - core 0
     - core 2
     - H(0, 0)
   * - 3
     - V(0, 1)
     - (2, 1)
     - core 2
     - core 3
     - V(0, 0)
   * - 4
     - H(0, 2)
     - (2, 1)
     - core 1
     - core 3
     - H(0, 1)
   * - 5
     - H(0, 3)
     - (3, 1)
     - core 1
     - core 3
     - H(0, 2)

Each link carries three packets, in this order:

.. list-table::
   :header-rows: 1

   * - link
     - first packet
     - second packet
     - third packet
   * - 0
     - ``seq`` 0, side 0
     - ``seq`` 1, side 0
     - ``seq`` 2, side 0
   * - 1
     - ``seq`` 0, side 1
     - ``seq`` 4, side 0
     - ``seq`` 5, side 0
   * - 2
     - ``seq`` 1, side 1
     - ``seq`` 2, side 1
     - ``seq`` 3, side 0
   * - 3
     - ``seq`` 3, side 1
     - ``seq`` 4, side 1
     - ``seq`` 5, side 1

Segments 3 and 4 sit at the tile corner. Their predecessors come from the two cores on the other side of it, so each waits for all four cores. Link 1 can deliver its sides of ``seq`` 4 and 5 long before link 2 delivers ``seq`` 3. The stitcher holds them until the segments are complete and their predecessors have been streamed. The first header on link 1 is ``0x1000_0000_0000_0000_0000_0000_0002_0800`` and its second is ``0x1000_0000_0000_0000_0000_0000_0042_1004``. The first picture after a reset of the core domain has tag 0, and the next picture follows in the same packet order with tag 1 and ``seq`` from 0.

Register port
-------------

The requester drives ``reg_req`` high with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four until it samples ``reg_ack`` high. The block raises ``reg_ack`` for exactly one ``clk_reg`` cycle. For a read, ``reg_rdata`` is valid in that cycle, and it is 0 in every other cycle. The block accepts a request only on an edge where ``reg_req`` is high and ``reg_ack`` is low, so the requester may lower ``reg_req`` or present the next request in the cycle after the acknowledge. An access to an address that the map does not list is acknowledged, a write is ignored and a read returns 0.

Addresses in the ``clk_reg`` range of the register map are served in that domain, and ``reg_ack`` follows the accepting edge within 2 cycles. All other addresses, listed or not, are core addresses and cross to ``clk_core`` through the handshake. While the core domain is out of reset, ``reg_ack`` for a core address comes within 8 ``clk_reg`` cycles of the accepting edge. Writes to read-only registers and to reserved bits are ignored.

The registers of a domain return to their reset values with its reset. ``CREDIT_INIT`` takes the reset value of the register map, ``ID`` is a constant, and all other fields reset to 0.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``reg_req`` still high in the cycle after ``reg_ack``
     - A new access, accepted at that edge with the address and data presented then.
   * - an address that the map does not list
     - Handled as stated above, with the latency and the reset behaviour of its address range.
   * - a ``clk_reg`` address while the core domain is in reset
     - Served as usual.
   * - a core address while the core domain is in reset (``RST_STATUS`` bit 0 reads 1)
     - No ``reg_ack`` until the core domain is out of reset. The access is then performed on the reset values and acknowledged.
   * - a core address in flight when ``rst_core_n`` or ``rst_fabric_n`` is asserted
     - One ``reg_ack``. Either the core end performed the access before the reset reached it, and it is acknowledged with that result (the reset then clears a written value), or it is performed and acknowledged after the core domain leaves reset.
   * - any access while ``rst_reg_n`` is asserted or its release is still in the synchronizer
     - ``reg_ack`` and ``reg_rdata`` are sampled low from ``clk_reg`` edge 4 after the fall of ``rst_reg_n`` at its pin (edges numbered as in Resets) until the release has passed the synchronizer, and no access is accepted. An acknowledge sampled at edge 3 or earlier completes its access, and the requester does not repeat that access. A read acknowledged at the edge at which the reset reaches the port's flops can carry zero data, because the reset is asserted asynchronously and reaches ``reg_ack`` and ``reg_rdata`` by paths of different delay.
   * - an access in flight that has no ``reg_ack`` by edge 3 of ``rst_reg_n``
     - Dropped. The core end has performed it once or not at all, and the requester repeats it after the reset.
   * - a request held from the first cycle after a reset ends
     - Accepted once the domain that serves it is out of reset, and performed once.

A repeated core-domain write leaves the same state as a single one, because core-domain writes set a value, sets bits or writes a coefficient word. The one difference is that a repeated ``ERR`` write also clears bits that were set between the two writes.

AXI write master
----------------

Writes
~~~~~~

Each write is a single beat with the fixed address-channel fields of ``spec.rst`` (Output), and carries one half beat. ``axi_awaddr`` is the half beat's address with bits 4:0 cleared. The half lies on byte lanes 0 to 15 when bit 4 of its address is 0, and on lanes 16 to 31 otherwise. ``axi_wstrb`` is high only on bytes that hold output samples of the segment, and is low on the other lanes. Bytes with a low strobe carry no defined data.

- The n-th W beat belongs to the n-th AW. The stitcher may transfer a write's W beat before, with or after its AW.
- At each edge, the larger of the AW and W transfer counts minus the B transfer count is at most the outstanding limit of ``spec.rst``.
- ``axi_bready`` is high while the core domain is out of reset and during the drain. ``axi_bid`` is ignored. A response other than OKAY sets ``ERR.AXI`` and the write is not repeated.
- The order of writes is free, within a segment, between segments and between pictures. The only bytes that one picture writes twice are the samples at a corner shared by a vertical and a horizontal segment, and both writes carry equal data, so the frame buffer does not depend on the order.
- One half beat may be written by up to three writes with disjoint strobes: at the join of two horizontal segments, the predecessor's last chroma group and the first two groups of the segment can each go alone. Their order is free.
- In revision 1 the order in which segments start to write follows the low-credit rule of ``spec.rst`` (Revision 1: low-credit issue). A segment that any of its cores fed, while that core now holds 2 credits or fewer at its port, starts ahead of older ready segments of its picture. At a granted count of 1 or 2 the order is that of the base. The credit count that decides is the stitcher's, one or two cycles behind the core's own count at the port, so a testbench should compare the order only while the counts are steady.
- ``PIC_DONE`` counts a picture when its last block leaves the lanes, before its last writes have their B. ``STATUS`` bit 0 (busy) reads 1 while any write lacks its B.

A write starts at the edge at which it enters the AXI slices, address and data together. Its ``axi_awvalid`` and ``axi_wvalid`` are first sampled high at the next edge, or, where an earlier write of that channel still waits for its ready, at the edge after that write's transfer.

Drain on ``rst_core_n``
~~~~~~~~~~~~~~~~~~~~~~~~

- No write starts after the edge that the reset table gives (Resets).
- Each started write is completed with its own data and strobes. Its AW and its W beat are presented until accepted.
- ``axi_bready`` stays high until all started writes have their B. Then ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low until the core domain leaves reset.
- With a fabric that is always ready, the drain ends within the minimum length of ``rst_core_n``. With a stalled fabric it lasts until the fabric responds or ``rst_fabric_n`` is asserted, and the core domain stays in reset meanwhile, even after ``rst_core_n`` has risen.

The frame buffer then holds any subset of the writes of the pictures that were in flight.

Clear on ``rst_fabric_n``
~~~~~~~~~~~~~~~~~~~~~~~~~

From the edge that the reset table gives (Resets), ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are sampled low, and the stitcher forgets all started writes, also in the middle of a drain. The fabric must be reset with it. ``rst_fabric_n`` resets the core domain as well, with the same effect at the links and the register port as ``rst_core_n``. If ``rst_core_n`` is still asserted when ``rst_fabric_n`` is released, no drain follows, and ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` stay low until the core domain leaves reset.

Resets
------

The minimum length of each reset is in the reset table of ``spec.rst`` (Clocks, resets and crossings). At power-up all three resets are asserted together. Each port's outputs are undefined until the resets of the logic behind it have been applied for their minimum length. A ``rst_core_n`` alone is valid only after a ``rst_fabric_n`` since power-up, because the drain trusts the AXI slice's state.

The core domain is in reset from the assertion of ``rst_core_n`` or ``rst_fabric_n`` until both are high, their release has passed the synchronizer and any drain has ended. ``RST_STATUS`` bit 0 shows this state a few ``clk_reg`` cycles late at either end.

The table counts edges from the fall of a reset at its pin. Edge 1 is the first rising edge of ``clk_core`` (of ``clk_reg`` for ``rst_reg_n``) after that fall, and a signal is counted at the edge at which the other side samples it. Each count is the latest that the constraints allow (``integration.rst``, Resets), and a port can act earlier.

.. list-table::
   :header-rows: 1

   * - reset
     - links
     - AXI port
     - register port
     - registers
   * - ``rst_core_n``
     - ``ingK_credit`` can be sampled high up to edge 4 and is sampled low from edge 5. A word is taken up to edge 3, and ``ingK_valid`` is ignored from edge 4. FIFO contents, unsent credits and partial packets are discarded. After the reset the links stay disabled until ``LINK_EN`` is set again.
     - A write can start up to edge 5 and not later, so a new write's ``axi_awvalid`` or ``axi_wvalid`` is first sampled high at edge 6 at the latest, unless it waits behind an earlier write of its channel (Writes). The started writes are drained, and the port is then idle.
     - ``clk_reg`` addresses are served. Core addresses wait as in the register port table.
     - Core-domain registers return to their reset values and ``clk_reg`` registers keep theirs.
   * - ``rst_fabric_n``
     - As for ``rst_core_n``.
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are sampled low from edge 5, and started writes are forgotten.
     - As for ``rst_core_n``.
     - As for ``rst_core_n``.
   * - ``rst_reg_n``
     - Unaffected.
     - Unaffected.
     - ``reg_ack`` is sampled low from ``clk_reg`` edge 4. An access in flight with no ``reg_ack`` by edge 3 is dropped (Register port).
     - ``clk_reg`` registers return to their reset values and core-domain registers keep theirs.

After a reset of the core domain, software writes the core-domain registers and the coefficient copies again, and sets ``LINK_EN`` last. Each core starts again with the first packet of a picture with tag 0, and a picture that was in flight is sent again in full.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows. When a set and a clear of one register bit meet in one ``clk_core`` cycle, the set wins.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - words of two links for one band bank, or a link word and a stream read of one bank
     - Served one after the other in a free order. The single-port arbitration is seen at the ports only in the timing of credit returns.
   * - headers of the two sides of one segment in one cycle
     - One slot is allocated and both sides go to it.
   * - headers of different segments for the last free slots in one cycle
     - Free order, within the reservation rule of ``spec.rst`` (Scheduler).
   * - a W1C write of ``ERR`` and a hardware set of the same bit
     - The bit stays set.
   * - a W1S write of ``COEF_STATE`` bit ``t`` and the hardware clear of copy ``t`` at the end of its picture
     - The copy stays loaded with the words it holds. Correct use cannot reach this case. Words for the next picture are accepted only after the clear, and the set that marks them loaded follows them.
   * - a ``COEF_DATA3`` write and the loaded state of its copy
     - Refused with ``ERR.COEF_REFUSED`` while the copy is loaded, and also in the cycle in which the copy is cleared. The copy is unchanged, and software writes the word again once the copy is free.
   * - a ``COEF_DATA3`` write and the lanes' reads
     - They do not meet. A segment reads the copy of its tag, and a copy is written only while it is free, when no segment of that tag can issue.
   * - two register accesses
     - They do not meet, because the port performs one access at a time.
   * - a write of ``Y_BASE``, ``C_BASE`` or ``PIC_CTRL`` of tag ``t`` and a picture of tag ``t``
     - Software writes them only while no segment of tag ``t`` can issue, which is from the end of the previous picture of tag ``t`` (counted in ``PIC_DONE``) until the write that marks copy ``t`` loaded. Writes of the previous picture that are still pending at that point keep their addresses.
   * - a write of ``PIC_SIZE``, ``TILES``, ``COL_BD``, ``ROW_BD`` or ``STRIDE`` while a picture is in flight
     - Not allowed, and the outcome is unspecified.
   * - a clear of ``CTRL.RUN`` and a segment in progress
     - Issued segments complete, and no further segment issues until ``RUN`` is set.
   * - a write of ``CTRL.ALF_GATE`` (revision 2) and segments in the back end
     - The bit stops only the clock of the filter arithmetic and never changes an output. It is not held per picture or per segment. From the second ``clk_core`` cycle after the core end performs the write, the new value applies to every segment in the back end and to every segment offered later. With the bit set, the arithmetic stops in each cycle in which every segment that is offered, held in a segment set, in the chroma path or in a luma lane is ALF-off. An ALF-on segment keeps it running from its offer until its last block has left the lanes, whatever the bit. With two pictures in flight this holds segment by segment, so the arithmetic stops as soon as the last ALF-on segment of one picture has left, while the ALF-off segments of the next are in the lanes, and runs again when the next ALF-on segment is offered.
   * - two AXI writes to one byte
     - Free order. Within one picture only corner samples are written twice, with equal data. Two pictures meet only if software gives them the same frame buffer.
   * - a register access and a reset of the other domain
     - As in the register port table.
