Sorapiss-ILF specification
==========================

Sorapiss-ILF is the cross-tile loop-filter stitcher of a 16-core VVC decoder. Each of eight cores filters the inside of its own tile and exports the deblocked, unfiltered samples beside its tile boundaries over a credit link. The stitcher waits until every tile that a boundary segment touches has delivered, then applies SAO, ALF classification, the 7x7 luma filter, the 5x5 chroma filter and the cross-component filter (CCALF) to the samples whose filter windows cross a tile boundary, and writes them into the frame buffer through an AXI4 write master.

This document is the specification. The port-level behaviour that a testbench checks is in ``interface.rst``. The Python reference model (``model/``) implements this document and generates the testbench vectors.

Conventions
-----------

- Luma is 10-bit 4:2:0. The CTU is 128x128 luma samples. Picture width and height are whole CTUs, from 1 to 64 CTUs each.
- Sample values are unsigned 10-bit. A word lists its samples from bit 0 upwards, 10 bits each.
- All clk_core logic uses synchronous reset; a reset below means the synchronized reset of that domain.
- Figures taken from ITU-T H.266 (Versatile Video Coding) cite it as "H.266" with the clause.

Pictures, tiles and cores
-------------------------

The picture is split into ``NC`` tile columns and ``NR`` tile rows, with ``NC * NR <= 8``. Column boundary ``i`` (0 to ``NC-2``) lies at CTU column ``COL_BD[i]`` and row boundary ``j`` (0 to ``NR-2``) at CTU row ``ROW_BD[j]``; both lists rise strictly and lie inside the picture. Tile ``t`` in raster order (``t = row * NC + col``) belongs to core ``t``, which exports over link ``t``. Links ``NC*NR`` to 7 are unused.

Loop filtering across tile boundaries is enabled; slices, subpictures and picture-level virtual boundaries are not supported (the cores must not use them across a tile boundary).

Segments
--------

A segment is one CTU along one tile boundary, both sides of it.

- A vertical segment ``V(i, y)`` lies on column boundary ``i`` at luma column ``X = 128 * COL_BD[i]``, in CTU row ``y``.
- A horizontal segment ``H(j, x)`` lies on row boundary ``j`` at luma row ``Y = 128 * ROW_BD[j]``, in CTU column ``x``.

The segments on one boundary form a strip. Strip ids are ``i`` for column boundaries and ``NC - 1 + j`` for row boundaries, so there are at most 7 strips.

Inside the stitcher a segment is handled in its own frame of two coordinates:

- ``along`` runs along the boundary: the luma row offset from ``128 * y`` for a vertical segment, the luma column offset from ``128 * x`` for a horizontal one.
- ``across`` runs across it: ``a = x - X`` for a vertical segment and ``a = y - Y`` for a horizontal one. Side 0 (left or top) holds ``a = -12`` to ``-1`` and side 1 (right or bottom) holds ``a = 0`` to ``11``. The distance from the boundary is ``d = -1 - a`` on side 0 and ``d = a`` on side 1.

A horizontal segment's frame is the transpose of the picture. Chroma uses the same frames at half resolution (chroma ``a = -6`` to ``5``).

Band depth
~~~~~~~~~~

Each core exports 12 luma samples (``d = 0`` to 11) and 6 chroma samples (``d = 0`` to 5) on its side of each boundary. The stitcher writes luma ``d = 0`` to 7 and chroma ``d = 0`` to 2 on both sides. The cores write everything else. SAO output is needed to ``d = 10`` and deblocked samples to ``d = 11`` for luma, and to ``d = 4`` and ``d = 5`` for chroma.

Output rows and the carry
~~~~~~~~~~~~~~~~~~~~~~~~~

A segment writes a range of ``along`` positions that is shifted back from its CTU, so that its filter windows read only its own samples and those of its predecessor on the strip:

.. list-table::
   :header-rows: 1

   * - segment
     - luma along range
     - chroma along range
   * - vertical, middle
     - -4 to 123
     - -2 to 61
   * - horizontal, middle
     - -4 to 123
     - -3 to 60
   * - first of its strip (picture top or left edge)
     - 0 to 123
     - 0 to 61 (vertical), 0 to 60 (horizontal)
   * - last of its strip (picture bottom or right edge)
     - -4 to 127
     - -2 to 63 (vertical), -3 to 63 (horizontal)
   * - first and last (one-CTU strip)
     - 0 to 127
     - 0 to 63

For vertical segments the shift matches the ALF virtual boundary of H.266 clause 8.8.5 (luma 4 rows, chroma 2 rows above each CTU row boundary), so no luma or chroma window of a vertical segment reaches past its own range. For horizontal segments there is no virtual boundary between CTU columns, so the luma shift of 4 and the chroma shift of 3 are chosen so that the last output's window and its SAO neighbour stay inside the CTU (luma along 123 reads SAO at 126, which reads deblocked 127; chroma along 60 reads SAO at 62, which reads deblocked 63).

The carry is what a segment needs from its predecessor ``V(i, y-1)`` or ``H(j, x-1)``. It is taken from the predecessor's own band data when the predecessor is streamed, and is held per strip in the carry banks:

.. list-table::
   :header-rows: 1

   * - carry part
     - vertical
     - horizontal
   * - deblocked luma along positions (both sides)
     - -5 to -1
     - -8 to -1
   * - deblocked chroma along positions (both sides, Cb and Cr)
     - -3 to -1
     - -6 to -1
   * - parameter words
     - SAO and ALF word of both sides
     - SAO and ALF word of both sides

A vertical carry is 5 luma, 3 chroma and 1 parameter word a side; a horizontal one 8, 6 and 1. The carry positions belong to the predecessor's CTUs, so they take the predecessor's SAO and ALF parameters.

A segment can therefore issue only once both of its sides have arrived and its predecessor has been streamed. At a tile corner the predecessor's sides come from the two tiles on the other side of the corner, so the segment waits for four cores.

Picture edges
~~~~~~~~~~~~~

The across range never reaches a picture edge, since a tile boundary lies at least one CTU inside the picture. Along the boundary, the first and last segment of a strip meet the picture edge, and the rules of H.266 apply there (SAO edge offset is not applied where a neighbour lies outside the picture; ALF and CCALF pad by clamping positions into the picture). Since the picture height is a whole number of CTUs, the bottom CTU row has its ALF virtual boundary like every other CTU row.

Filtering
---------

The samples that the stitcher writes equal, bit for bit, the output of H.266 clause 8.8 (SAO, then ALF and CCALF) run on the whole picture, with the SAO and ALF parameters of the CTU that holds each sample, loop filtering across tiles enabled, and ALF virtual boundaries as in clause 8.8.5 (``CtbSizeY = 128``). The reference model computes the whole picture and extracts the stitched positions.

The parts, as the stitcher implements them:

- SAO (H.266 clause 8.8.4): band offset with band position and four offsets, or edge offset with class 0 to 3 (0 horizontal, 1 vertical, 2 135 degrees, 3 45 degrees), from deblocked neighbours. In a horizontal segment's frame, classes 0 and 1 swap; the diagonals are unchanged. Offsets are the final signed values ``SaoOffsetVal``, from -31 to 31, with no scaling.
- Luma classification (H.266 clause 8.8.5.3): each 4x4 block gets a class 0 to 24 and a transpose index 0 to 3 from the subsampled Laplacians over its 8x8 window, with the window cut at the virtual boundary. Gradients are taken in the picture frame, so a horizontal segment swaps its horizontal and vertical sums.
- Luma filter (H.266 clause 8.8.5.2): the 7x7 diamond with 12 coefficients and clipping, the coefficient and clip order set by the transpose index, rounding shift 7 (10 at the rows next to a virtual boundary), output clipped to 0 to 1023.
- Chroma filter (H.266 clause 8.8.5.4): the 5x5 diamond with 6 coefficients and clipping, chroma virtual boundary 2 rows above each chroma CTU row boundary.
- CCALF (H.266 clause 8.8.5.7): 7 coefficients on the SAO-output luma around the co-located luma sample, result clipped to -512 to 511 and added to the ALF chroma output.
- Clipping values for 10-bit (H.266 clause 7.4.3.18, ``AlfClip``): clip index 0 to 3 gives 1024, 128, 32, 8.
- A CTU whose ALF flag is 0 passes SAO output through for that component. CCALF is added only where its index is not 0. A picture whose ``PIC_CTRL.ALF_ON`` is 0 passes SAO output through for all components.
- Fixed filter sets 0 to 15 use the 64 fixed filters and the class-to-filter map of H.266 clause 7.4.3.18, with clip index 0. These are a constant table in logic.

Details at the virtual boundary, as the model implements them (rows are counted inside the CTU, 0 to 127 for luma and 0 to 63 for chroma, and every CTU row of the picture, the bottom one included, has the boundary):

- Classification: a block whose 8x8 window crosses the boundary sums only the rows on its own side (window rows -2 to 3 for the block just above it, 0 to 5 for the block just below it) and scales the activity by 96 in place of 64. The Laplacian at row 123 takes row 123 in place of row 124, and the one at row 124 takes row 124 in place of row 123.
- Luma filter: the vertical tap offsets (1, 2, 3) shrink symmetrically, to (1, 2, 2) at rows 121 and 126, (1, 1, 1) at rows 122 and 125 and (0, 0, 0) at rows 123 and 124, where the rounding shift is 10.
- Chroma filter: offsets (1, 2) become (1, 1) at rows 60 and 63 and (0, 0) at rows 61 and 62, with shift 10.
- CCALF taps around luma ``(2x, 2y)``, each taken minus the centre: ``(0, -1)``, ``(-1, 0)``, ``(+1, 0)``, ``(-1, +1)``, ``(0, +1)``, ``(+1, +1)``, ``(0, +2)``. At luma row 122 the ``+2`` offset becomes 1; at row 124 all vertical offsets become 0. The sum is rounded as ``(sum + 64) >> 7``, clipped to -512 to 511 and added to the chroma ALF output, or to the SAO output where chroma ALF is off for the CTU. A CCALF code with bit 3 set is negative.
- In a horizontal segment the luma boundary lies between across positions -5 and -4 and the chroma boundary between -3 and -2, so these rules apply along the across direction there. In a vertical segment they apply at the ends of the along range.
- ``seq`` starts at 0 in each picture. Coefficient words that no stitched sample reads may be left unwritten, so a word of a CTU whose filter is off must not reach an output.

Link protocol
-------------

Each link ``k`` has ``ingK_valid``, ``ingK_data[127:0]`` into the block and ``ingK_credit`` out of it, all on ``clk_core``. The core holds a credit count. It may assert ``ingK_valid`` with a word in any cycle in which it holds a credit, and spends one credit a word. Each cycle with ``ingK_credit`` high returns one credit.

- While ``rst_core_n`` is asserted, and until software sets ``LINK_EN[k]``, the stitcher drives ``ingK_credit`` low and ignores ``ingK_valid``.
- When ``LINK_EN[k]`` goes from 0 to 1, the stitcher grants ``CREDIT_INIT`` credits, one pulse a cycle.
- After that, one pulse is returned for each word that leaves the link's FIFO (8 entries).
- A word that arrives with the FIFO full is dropped and sets ``ERR.LINK_OVF[k]``.

The core's export port must be held in reset while ``rst_core_n`` or ``rst_fabric_n`` is asserted, and must be out of reset before software sets ``LINK_EN[k]``.

Word formats
~~~~~~~~~~~~

Bits 127:124 hold the word kind and bits 123:120 are zero. Bits 119:0 are the payload.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - payload
   * - 1
     - header
     - see below
   * - 2
     - SAO
     - the CTU's SAO parameters
   * - 3
     - ALF
     - the CTU's ALF parameters
   * - 4
     - luma
     - 12 samples, ``d = 0`` at bits 9:0 up to ``d = 11`` at bits 119:110
   * - 5
     - Cb
     - 6 samples, ``d = 0`` at bits 9:0 up to ``d = 5`` at bits 59:50; bits 119:60 zero
   * - 6
     - Cr
     - as Cb

Header payload:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - ``seq``, the segment's index in the export order of its picture
   * - 10
     - ``tag``, the picture tag (0 or 1)
   * - 11
     - ``side`` (0 left or top, 1 right or bottom)
   * - 12
     - ``orient`` (0 vertical, 1 horizontal)
   * - 15:13
     - boundary index ``i`` or ``j``
   * - 21:16
     - ``ctu_x`` of the CTU on side 1
   * - 27:22
     - ``ctu_y`` of the CTU on side 1
   * - 119:28
     - zero

SAO payload (values as decoded, merges resolved):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0, 6:2, 30:7
     - luma type (0 off, 1 band, 2 edge), band position or edge class (bits 3:2), offsets 1 to 4 as signed 6-bit fields from bit 7 up
   * - 32:31, 37:33, 61:38
     - Cb type, band position or class, offsets
   * - 63:62, 68:64, 92:69
     - Cr type, band position or class, offsets
   * - 119:93
     - zero

Chroma edge class and type are equal for Cb and Cr, as H.266 signals them once.

ALF payload:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - luma ALF on
   * - 5:1
     - luma filter set: 0 to 15 fixed set, 16 to 23 APS id 0 to 7
   * - 6, 9:7
     - Cb ALF on, Cb alternative 0 to 7
   * - 10, 13:11
     - Cr ALF on, Cr alternative 0 to 7
   * - 16:14, 19:17
     - CCALF Cb and Cr index (0 off, 1 to 4 filter 0 to 3)
   * - 22:20
     - chroma ALF APS id
   * - 25:23, 28:26
     - CCALF Cb APS id, CCALF Cr APS id
   * - 119:29
     - zero

Export order
~~~~~~~~~~~~

Every core exports segments in one picture-wide order: by the CTU on side 1 in raster order, ``V`` before ``H`` at the same CTU. ``seq`` counts segments in that order from 0. For each segment it touches, the core sends one side packet of 259 words:

1. the header;
2. the SAO word and the ALF word of its own CTU on this boundary;
3. for chroma row ``r`` from 0 to 63: luma ``2r``, luma ``2r + 1``, Cb ``r``, Cr ``r``.

Rows are along positions 0 to 127 (luma) and 0 to 63 (chroma) of the segment. A segment depends only on itself and on older segments, and every core sends in the same order, so the stitcher can always complete the oldest unreleased segment (see the scheduler).

Pictures
~~~~~~~~

At most two pictures are in flight, with tags alternating 0, 1, 0 and so on from reset. Tag ``t`` selects coefficient copy ``t``, ``PIC_CTRL[t]`` and the frame buffer bases of ``t``. A picture ends when all its segments have left the filter lanes; its copy then returns to free and ``PIC_DONE`` counts up. A picture without segments (one tile) never enters the stitcher. Software must not let the cores start picture ``N + 2`` before it has seen picture ``N`` end.

Output
------

The frame buffer holds luma and interleaved CbCr planes, 16 bits a sample, little-endian, the value in bits 9:0 and zeros above. Luma ``(x, y)`` lies at ``Y_BASE[t] + y * STRIDE + 2x``; Cb ``(x, y)`` at ``C_BASE[t] + y * STRIDE + 4x`` and Cr two bytes above it. ``STRIDE`` and both bases are multiples of 32.

The stitcher writes each output sample once a segment. Where a vertical and a horizontal segment meet at a corner, both write the samples they share, with equal values, and the order is free.

Writes go out as 128-bit half beats: 16 bytes at a 16-byte aligned address, with strobes on the bytes that hold output samples. Each half beat is one AXI4 write of one beat: ``awlen = 0``, ``awsize = 5`` (32 bytes), ``awburst = INCR``, ``awid = 0``, ``awcache = 0011``, ``awprot = 000``, ``awaddr`` the 32-byte aligned address, ``wlast = 1``, and ``wstrb`` on the 16 bytes of the half. At most 16 writes are outstanding. ``bresp`` other than OKAY sets ``ERR.AXI``.

A middle vertical segment sends 384 half beats (two a luma row, two a chroma row) and a middle horizontal segment 374, or 380 when its first two chroma groups go one at a time at the head of a burst; the first and last of a strip send fewer and more.

Register map
------------

The register port runs on ``clk_reg``. Registers below ``0x0100`` are in the ``clk_reg`` domain; every address from ``0x0100`` up, listed or not, is in the ``clk_core`` domain and is reached through the handshake. Reserved bits read 0. Every register resets to 0 with its domain, except ``ID`` and ``CREDIT_INIT`` (8). The geometry registers (``PIC_SIZE``, ``TILES``, ``COL_BD``, ``ROW_BD``, ``STRIDE``) are written only while the stitcher is idle; a tag's bases and ``PIC_CTRL`` only between the end of that tag's previous picture and the write that marks its copy loaded.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x1F5A0001
   * - 0x0004
     - RST_STATUS
     - RO
     - bit 0: core domain in reset
   * - 0x0008
     - SCRATCH
     - RW
     - 31:0
   * - 0x0100
     - CTRL
     - RW
     - bit 0 RUN (issue segments); bit 8 ALF_GATE, from revision 2 (stop the filter arithmetic for ALF-off pictures, see Back-half clock gates; reads 0 and writes ignored in the base revision and revision 1)
   * - 0x0104
     - LINK_EN
     - W1S
     - 7:0, one bit a link
   * - 0x0108
     - CREDIT_INIT
     - RW
     - 3:0, 1 to 8 (0 reads back as written and grants 8; 9 to 15 grant 8); reset value 8
   * - 0x010C
     - PIC_SIZE
     - RW
     - 6:0 width in CTUs, 22:16 height in CTUs
   * - 0x0110
     - TILES
     - RW
     - 2:0 ``NC - 1``, 6:4 ``NR - 1``
   * - 0x0120 + 4i
     - COL_BD[i], i = 0 to 6
     - RW
     - 5:0
   * - 0x0140 + 4j
     - ROW_BD[j], j = 0 to 6
     - RW
     - 5:0
   * - 0x0160
     - STRIDE
     - RW
     - 19:5 (bits 4:0 read 0)
   * - 0x0170, 0x0174
     - Y_BASE0 low, high
     - RW
     - 31:5, and 7:0 of the high word (40-bit address)
   * - 0x0178, 0x017C
     - C_BASE0 low, high
     - RW
     - as Y_BASE0
   * - 0x0180 to 0x018C
     - Y_BASE1, C_BASE1
     - RW
     - as for tag 0
   * - 0x0190, 0x0194
     - PIC_CTRL0, PIC_CTRL1
     - RW
     - bit 0 ALF_ON
   * - 0x01A0
     - COEF_STATE
     - RO / W1S
     - bits 1:0 copy loaded; writing 1 to bit ``t`` marks copy ``t`` loaded
   * - 0x01B0
     - COEF_ADDR
     - RW
     - 7:0 word address, bit 8 copy; hardware never changes it (a COEF_DATA3 write does not advance it)
   * - 0x01B4 to 0x01C0
     - COEF_DATA0 to 3
     - RW
     - bits 31:0 to 127:96 of the word; a write of COEF_DATA3 writes the word
   * - 0x01D0
     - STATUS
     - RO
     - bit 0 busy (a slot in use, a segment in the back end, or an AXI write without its response), 4:1 slots in use (0 to 10), 5 picture tag of the oldest picture in flight, or of the next picture while none is in flight
   * - 0x01D4
     - ERR
     - W1C
     - 7:0 LINK_OVF, 8 COEF_REFUSED, 9 AXI, 10 HEADER (a side packet that does not start with a header word, or a header whose segment or side does not belong to the link's tile)
   * - 0x01E0
     - PIC_DONE
     - RO
     - 15:0 pictures ended since reset

Coefficient copies: a write of COEF_DATA3 to a copy that is marked loaded is refused and sets ``ERR.COEF_REFUSED``. A segment of tag ``t`` issues only while copy ``t`` is loaded. The copy returns to free (loaded cleared) once the last block of its picture has left the lanes.

Coefficient word formats (copy ``t``, 248 words):

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - ``aps * 25 + class`` (0 to 199)
     - luma filter of APS id ``aps`` for ``class`` after merging: coefficient ``k`` (0 to 11, signed 8-bit) at bits ``8k+7:8k``, clip index ``k`` at bits ``96+2k+1:96+2k``
   * - ``200 + aps * 4 + alt / 2``
     - chroma alternative ``alt`` in half ``alt % 2`` (bits ``64h+59:64h``): coefficient ``k`` (0 to 5, signed 8-bit) at bits ``8k+7:8k`` and clip index ``k`` at bits ``48+2k+1:48+2k`` of the half
   * - ``232 + aps * 2 + comp``
     - CCALF filters 0 to 3 of component ``comp`` (0 Cb, 1 Cr), filter ``f`` at bits ``28f+27:28f``: coefficient ``k`` (0 to 6) as a 4-bit code at ``4k+3:4k``, bit 3 the sign, bits 2:0 ``m``, value 0 for ``m = 0`` and ``2^(m-1)`` otherwise

Register write against hardware update: where hardware sets a bit of ERR in the same cycle as a W1C write clears it, the bit stays set.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - logic
   * - clk_core
     - 1.35 GHz (740.7 ps)
     - all datapaths and core-domain registers
   * - clk_reg
     - 250 MHz, asynchronous to clk_core
     - the register port and the handshake's register end

Three resets, all active low and asserted asynchronously:

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_core_n``
     - the clk_core domain; the AXI slice first drains (below)
     - 64 clk_core cycles and 6 clk_reg cycles
   * - ``rst_reg_n``
     - the clk_reg domain
     - 6 clk_reg cycles and 8 clk_core cycles
   * - ``rst_fabric_n``
     - the clk_core domain and the AXI slice at once, without draining
     - 8 clk_core cycles and 6 clk_reg cycles

``rst_fabric_n`` must be asserted whenever the AXI fabric is reset, and at power-up. It is the only reset that clears the AXI slice from an unknown state. ``rst_core_n`` alone assumes the slice's state came from operation since the last ``rst_fabric_n``.

Each reset is released through a two-flop synchronizer in each domain that it clears. Logic that keeps running while a reset is asserted (the AXI drain, and the handshake end of the domain that is not in reset) sees that reset only through a synchronizer that also synchronizes its assertion, so that every flop of that logic sees the assertion on the same edge.

Reset of one domain alone:

- ``rst_core_n`` alone: ingress, scheduler, banks' contents and the lanes are discarded; the credit links stop (credits low) until software sets ``LINK_EN`` again, and the cores' export ports are reset with ``rst_core_n``. The AXI slice issues no new write, completes every write that has entered the AXI slice, with its own data, and collects every outstanding B, then resets. ``reg_ack`` stays low for core-domain addresses until the core domain is out of reset, so an access in flight completes afterwards. The clk_reg registers keep their values.
- ``rst_reg_n`` alone: the register port's end of the handshake is cleared, and so is the core end (the reset crosses through its own synchronizer). An access in flight is dropped; the requester sees no ``reg_ack`` for it and must issue it again after the reset. Core-domain registers keep their values.
- ``rst_fabric_n`` acts at the links and the register port as ``rst_core_n`` does.
- Both ends of the handshake are cleared when any of the three resets is asserted, so no stale acknowledge or repeated access survives.

Crossings:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - register request (toggle) and held address and data
     - clk_core
     - toggle through a two-flop synchronizer; address and data are held stable until the acknowledge returns (qualified)
   * - register acknowledge (toggle) and held read data
     - clk_reg
     - as above, in the other direction
   * - each reset
     - each domain
     - its own two-flop synchronizer

Back-half clock gates
~~~~~~~~~~~~~~~~~~~~~

The back half has three root clock gates on ``clk_core``. SAO has its own. The lanes have two: a pass-through gate for everything that an ALF-off sample passes through, and the lanes' gate for the filter arithmetic alone. Each enable is a flop that is computed in cycle ``n`` and acts in cycle ``n + 1``, and reset opens all three.

.. list-table::
   :header-rows: 1

   * - gate
     - enable flop
     - registers
   * - ``u_sao_gate``
     - ``sao_enable``
     - SAO
   * - ``u_pass_gate``
     - ``pass_enable``
     - segment sets, control of the SAO-output banks, block columns and their row streams, classifier and class queues, block order, coefficient store, each lane's block control, stage valids, flags and centre sample, the last-sample order, chroma row windows, coefficient load control and the ``filter_on`` and ``cross_on`` flags, group assembly and the output queue
   * - ``u_lane_gate``
     - ``lane_enable``
     - in each luma lane the 24 outer taps, the coefficient and clip registers, pair sums, product halves, partial sums and the rounded offset; in each chroma lane the 12 outer taps, clip indexes, differences, CCALF codes, pair sums, coefficients, products, partial sums, offset and CCALF delta; the chroma coefficient words; CCALF (``ilf_ccalf_taps`` and both ``ilf_ccalf``)

.. code-block:: none

   sao_enable  = seg_valid | row_valid | sao_busy
   pass_enable = seg_valid | row_valid | sao_busy | lane_busy
   lane_enable = seg_valid | row_valid | sao_busy | lane_busy

``sao_busy`` is high from the issue of a segment, while the band store streams it, to the end of its SAO.

A luma lane writes the delayed centre sample for a bypassed block (an ALF-off segment, or a CTU with its luma flag at 0), and a chroma lane writes it for a sample whose ``filter_on`` is 0 and adds CCALF only where ``cross_on`` is 1. The bypass flag and both on flags travel on the pass-through gate and are 0 for every sample of an ALF-off segment, so its output never reads a register of the lanes' gate. The block order waits for the class of every block, and the classifier therefore stays on the pass-through gate.

Revision 2 adds ``CTRL.ALF_GATE`` and one term to ``lane_enable``:

.. code-block:: none

   lane_enable = (seg_valid | row_valid | sao_busy | lane_busy) & (alf_live | !ALF_GATE)
   alf_live    = (seg_valid & seg_alf_on) | |(set_valid & set_alf_on)
               | (chroma_busy & set_alf_on[!next_set]) | luma_filtering

``alf_live`` is high while a segment of an ALF-on picture is offered to the back end or held in it. A segment set stays valid until the last luma block of its segment has been filled, and the chroma path holds the segment taken last, which is in the set before ``next_set``. ``luma_filtering`` is high while a luma lane holds a block with its filter on, from the block's start to its last offset, which covers a block that finishes after the last block of its segment. This is the rule of design review finding R2: the term closes the gate only while no ALF-on block is issued or in the arithmetic. CTU ALF flags of 0 inside an ALF-on picture do not close it.

- With ``ALF_GATE`` at 0, ``lane_enable`` is that of the base and revision 2 behaves as revision 1.
- While the lanes' gate is closed, its registers keep stale values, which only bypassed samples pass by. A segment of an ALF-on picture opens the gate in the cycle after it is offered, long before its first coefficient load, and every block loads its own taps, clip indexes and coefficients (see ``microarchitecture.rst``).
- When ``ALF_GATE`` takes effect, and for which segments, is in ``interface.rst``.

Memories
--------

Every SRAM stands behind a wrapper that holds a clock gate opened only in cycles with ``ce`` set, and that maps the macro's pins.

.. list-table::
   :header-rows: 1

   * - bank
     - macro
     - count
     - contents and addressing
   * - pre-SAO luma 0 to 9
     - fakeram_256x128
     - 10
     - slot ``s`` side 0 in bank ``s`` words 0 to 127, side 1 in bank ``(s+1) mod 10`` words 128 to 255; word = along position
   * - carry 0 and 1
     - fakeram_256x128
     - 2
     - side ``s`` in bank ``s``, strip ``k`` from word ``16k``: luma carry row ``along`` at ``along + 8`` (0 to 7), chroma carry row ``along`` with Cb in bits 59:0 and Cr in bits 119:60 at ``along + 14`` (8 to 13), and the side's SAO fields (bits 92:0) and ALF fields (bits 121:93) at 14, so both sides of a carry row are read in one cycle
   * - chroma 0 to 9
     - fakeram_256x64
     - 10
     - slot ``s`` side 0 in bank ``s`` words 0 to 127, side 1 in bank ``(s+1) mod 10`` words 128 to 255; word ``side * 128 + comp * 64 + row``, 60 bits used
   * - SAO parameters
     - fakeram_256x128
     - 1
     - word ``2s + side``
   * - ALF parameters
     - fakeram_256x128
     - 1
     - word ``2s + side``
   * - SAO output 0 to 7
     - fakeram_256x128
     - 8
     - set ``q`` (0, 1), bank ``4q + j`` holds block column ``j`` (``a = -8`` to ``-5``, ``-4`` to ``-1``, 0 to 3, 4 to 7): word = along position + 8, 10 SAO samples ``a - 3`` to ``a + 3`` of the block column
   * - coefficients 0 and 1
     - fakeram_256x128
     - 2
     - copy ``t``, 248 words as above

That is 24 fakeram_256x128 and 10 fakeram_256x64.

Scheduler
---------

The scheduler keeps ten slots. A slot holds one segment: both sides, its chroma and its parameter words.

- A header allocates a slot for its segment ``(tag, seq)`` unless one is already allocated to it (the other side arrived first).
- Reservation: a header may take a free slot when more than three slots are free, or when its segment is in the oldest picture in flight and ``seq < P + 3``, where ``P`` is the lowest ``seq`` of that picture not yet released. A header that cannot take a slot waits at the head of its link's FIFO, and that link's credits stop.
- A segment is ready when both sides have delivered all 259 words, its predecessor on the strip has been streamed (strip progress counter equal to its along index), ``CTRL.RUN`` is set and its coefficient copy is loaded.
- Issue: the oldest ready segment first (lower tag order, then lower ``seq``). The request vector over slots and the per-link free-credit counts are kept in flops for the arbitration revision.
- Stream: the front streams the segment's carry and band rows to SAO, and writes the segment's own carry rows and parameter words into the strip's carry area as it reads them.
- Release: the slot is released after its last band word has been read. The segment's parameter words travel with the segment descriptor, so the lanes never read a released slot.

Revision 1: low-credit issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1 changes the issue order and nothing else. Allocation, the reservation, readiness, the stream and the release stay as above, and no port is added.

We take a link's free export credits to be the credits that its core holds as the stitcher counts them: the pulses sent on ``ingK_credit`` less the words received. This is the per-link count that the ingress keeps in flops, from 0 to the granted count. The terms are:

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - low link
     - a link whose free-credit count is 2 or less
   * - low segment
     - a segment with a low link among the links that have sent a header for one of its sides, whichever side
   * - age order
     - the base order: lower tag order first, then lower ``seq``

A segment's low flag is registered, so it follows the credit counts one cycle late. The scheduler then issues as follows:

1. It serves the oldest picture in flight if that picture has a ready segment, and the other picture otherwise.
2. Within that picture, the oldest ready low segment issues, if there is one.
3. Otherwise the oldest ready segment of that picture issues, as in the base.

Ties do not occur, because the age order is total. Among several low segments the oldest goes first.

Tag order stays the outer order. At most two pictures are in flight, and a segment issues only after its picture's copy is loaded. Picture N ends, and its copy is freed, only once all of its segments have left the lanes, and the cores may not start picture N + 2 before that. If a low segment of picture N + 1 could pass ready segments of picture N, the end of picture N and the load of the next copy would wait behind the younger picture. The starvation bound below would also be lost, because the window of picture N + 1 moves on as its own segments are released.

The threshold of 2 is fixed for every ``CREDIT_INIT`` from 1 to 8. At a granted count of 1 or 2 every link is low all the time, so every ready segment qualifies and revision 1 issues in exactly the base order. From 3 to 8 a link is low while its core has at least ``CREDIT_INIT - 2`` credits spent and not yet returned. That happens when its words wait in its FIFO, usually behind a header that waits for a slot, and at small counts also while the core sends without gaps.

The deadlock rule R1 of ``design_review.rst`` still holds. The reservation acts on allocation, which revision 1 does not touch, so the oldest unreleased segment can always take one of the three reserved slots. The qualifier never empties a request vector that holds a ready segment, because with no low segment ready every ready segment of the served picture stays in. A segment therefore issues whenever one is ready and the band store takes it, as in the base. Once the oldest unreleased segment has both sides and its predecessor has streamed, it is ready, and the low segments that may pass it are bounded as below and each frees its slot.

Starvation bound: while a segment is ready, at most 15 segments issue ahead of it because they are low. Such a segment belongs to the same picture and is younger, since older segments would go first in the base too. ``P`` cannot pass an unreleased segment, and no header at or beyond ``P + 16`` takes a slot, so these segments have ``seq`` from ``seq + 1`` to ``seq + 15`` of the waiting one, and each issues once. In time this is at most 15 segments through the lanes, about 15,400 cycles at 1,024 cycles a middle segment when the AXI port is not back-pressured.

Throughput and latency
----------------------

A middle vertical segment holds 4 block columns by 32 block rows, 128 luma blocks. Each luma lane filters one luma sample a cycle, so with ``LUMA_LANES = 4`` a block takes 4 cycles and a segment 512. The design is built with ``LUMA_LANES = 2`` (``runs/lane_count.rst``), which takes 8 cycles a block and 1,024 a segment, half the planned throughput. The two chroma lanes filter 768 chroma samples a segment in 384 cycles. SAO takes a band row a cycle and runs ahead inside a burst. The egress sends 384 half beats a segment, one a cycle at most.

Within a burst of ready segments the lanes go from one segment to the next without a gap, because the next block is decided and its coefficients are read while the lane still filters the current one. The sustained rate is then the lanes' rate. The fill before the first W beat and the drain after the last block are counted in the latency below.

The lanes take the four block columns of a block row in turn (block pairs along the boundary for horizontal segments), so each SAO-output bank is read at most one cycle in four; SAO writes the bank through a short queue in the other cycles, and the columns hold their reads of the set that SAO writes while it offers a row.

First-write latency, from the segment's last band word at the pin to its first W beat, with no contention. The count below is traced on the worst kind of segment, a vertical segment with carry rows (middle or last of its strip), whose first write is its first chroma group (rows -2 and -1):

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - port register, FIFO behind the header wait, crossbar pop and completion detect
     - 6
   * - request and issue registers
     - 2
   * - parameter and carry parameter reads, two read-mux registers, descriptor (SAO gate open from issue)
     - 5
   * - sent flag, 8 carry beats and 4 own beats (chroma rows 0 and 1), one beat a cycle
     - 12
   * - SAO of chroma row 0, window push and start of chroma row -2
     - 3
   * - chroma rows -2 and -1 in the chroma lanes, CCALF and group assembly
     - 20
   * - output queue bypass to the egress
     - 1
   * - egress to the first half beat on W
     - 5
   * - total against the limit of 57
     - 54

The other kinds differ after the descriptor:

.. list-table::
   :header-rows: 1

   * - segment
     - first write
     - descriptor to the start of its last chroma row
     - that row to W
     - cycles
   * - vertical with carry rows
     - group of rows -2 and -1
     - 21 (12 beats, SAO, window, row -2 in the lanes)
     - 20
     - 54
   * - first of its strip, either orientation
     - group of rows 0 and 1, alone
     - 20 (eight chroma coefficient words, row 0 in the lanes)
     - 20
     - 53
   * - horizontal with carry rows
     - group of rows -4 and -3, alone
     - 19 (16 beats and SAO)
     - 20
     - 52

The first group of a horizontal segment with carry rows holds only row -3, because row -4 is the predecessor's along 60. One chroma row then passes the lanes before its first write. In a first segment the stream delivers chroma row 3 eight beats after the descriptor, so the start of row 0 waits for the first half of the chroma coefficient load and not for the stream.

Against the 83 cycles of the earlier structure (a horizontal segment with carry rows) the changes save:

.. list-table::
   :header-rows: 1

   * - change
     - cycles saved
   * - row stream and SAO at one beat a cycle, chroma bands by side pair, coefficient load in order of use
     - 15
   * - first horizontal group alone at the head of a burst
     - 12
   * - output queue bypass and egress gate open from issue
     - 2
   * - SAO gate open from issue
     - 1
   * - completion detect from the pop
     - 1

A prefetch of the parameter words is not built. It could start once the predecessor has streamed and both sides' parameter words are written, and would save one cycle where the carry rows set the count, because the first beat needs the read stages anyway, and up to four on the first segment of a strip, whose coefficient load starts at the descriptor.

The testbench measures the figure as ``FIGURE segment_latency`` in the ``horiz`` run, the worst over six kinds of segment of the ``workload`` and ``strips`` cases, each in every slot that the case allows, with nothing else ready (``verification.rst``). The ``workload`` run prints the worst first segment of its bursts as ``FIGURE workload_latency``.

Size
----

The plan counted about 82,000 standard cells at four luma lanes and about 50,000 at two. Synthesis of
the RTL measured far more, and the measured counts below take the place of the plan's. The RTL frozen
at commit 39ee54d synthesizes to 180,232 cells with ``LUMA_LANES = 2`` (run place-20). The counts by
unit are those of the first synthesis at both lane counts (commit 4bfb0fa, ``runs/lane_count.rst``),
summed by module type. No count by unit is recorded for the frozen commit.

.. list-table::
   :header-rows: 1

   * - unit
     - four lanes
     - two lanes
     - reason for the size
   * - ``ilf_luma_lane`` (all lanes)
     - 50,990
     - 27,375
     - the only unit that follows the lane count
   * - ``ilf_ingress``
     - 32,546
     - 32,516
     - 8,192 flops of link FIFO storage with its read muxes, and the crossbar to 22 banks
   * - ``ilf_classifier_column`` (four columns)
     - 23,825
     - 23,790
     - does not follow the lane count
   * - ``ilf_back_chroma``, ``ilf_chroma_lane``, ``ilf_ccalf``, ``ilf_ccalf_taps``
     - 31,375
     - 31,390
     - does not follow the lane count
   * - ``ilf_sao``
     - 13,248
     - 12,610
     -
   * - ``ilf_back_column`` (four columns)
     - 12,121
     - 12,429
     -
   * - ``ilf_back_out``
     - 12,182
     - 12,242
     - the output stage, which does not follow the lane count
   * - everything else
     - 34,041
     - 32,944
     -
   * - total
     - 210,328
     - 185,296
     -

The design is built with two lanes, the accepted value nearest the plan's 82,000, and is 2.2 times that
figure at freeze. The lanes are about a quarter of the netlist. The rest of the excess lies in units
whose size does not follow the lane count. No function was cut or added to move the count. The
locked limit in ``signoff/sorapiss_ilf.limits.toml`` puts the planned size at 164,000 cells, and the
sign-off's size check allows 1.5 times that, 246,000 cells, in the synthesized netlist
(``runs/rtl_place.rst``).
