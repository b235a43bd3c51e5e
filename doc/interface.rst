=====================================
Uvarovite-FBC interface specification
=====================================

Uvarovite-FBC takes XRGB8888 pixels in 8x4 tile order on a 32-bit AXI4-Stream and sends each tile, coded losslessly as raw, DPCM or palette, on a 64-bit AXI4-Stream. A register ring slice holds the enable, the raw-only mode, the stop-on-error bit, the frame size and the per-frame mode counts. This document gives everything that can be seen at the ports and in the registers. The reference model (``model/``) implements it bit for bit and is the tie-breaker where this text is unclear.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 841.7 ps (1.188 GHz)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 
     - Ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``s_axis_tdata[31:0]``
     - in
     - clk
     - Pixel, X in [31:24], R in [23:16], G in [15:8], B in [7:0]
   * - ``s_axis_tvalid``
     - in
     - clk
     - Pixel valid
   * - ``s_axis_tready``
     - out
     - clk
     - Pixel ready
   * - ``s_axis_tlast``
     - in
     - clk
     - Last pixel of a tile
   * - ``s_axis_tuser[0]``
     - in
     - clk
     - First pixel of a frame
   * - ``m_axis_tdata[63:0]``
     - out
     - clk
     - Compressed word
   * - ``m_axis_tvalid``
     - out
     - clk
     - Word valid
   * - ``m_axis_tready``
     - in
     - clk
     - Word ready
   * - ``m_axis_tlast``
     - out
     - clk
     - Last word of a block
   * - ``m_axis_tuser[7:0]``
     - out
     - clk
     - Start of frame in [7], length in 64-bit words in [6:2], mode in [1:0]
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[43:0]``
     - in, out, in
     - ring_clk
     - Ring packets from the previous node
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[43:0]``
     - out, in, out
     - ring_clk
     - Ring packets to the next node
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 
     - Scan test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 
     - Scan chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``

Both streams follow AXI4-Stream: a beat is transferred on a rising edge of ``clk`` where valid and ready are both high. Every output comes from a register with no logic after it, except four: ``s_axis_tready`` and ``m_axis_tvalid`` are their registers gated by the core reset, and ``ring_in_ready`` and ``ring_out_valid`` by the ring reset. Each of the four falls as soon as its reset pin falls, at no clock edge, and stays low while the logic behind the port is in reset, so no transfer is accepted or offered then. Such a fall withdraws the valid or ready without a transfer.

Pixel input
===========

Pixels arrive one per beat. A tile (a block) is 32 pixels, 8 across and 4 down, in raster order, so pixel ``p`` of a block sits at column ``p mod 8`` and row ``p div 8``. Tiles of a frame arrive in any order that the sender likes; the block counts them and nothing else. The X byte is ignored everywhere.

The input frames blocks by counting 32 accepted pixels. It also counts tiles against the frame size, ``TILES_ACROSS`` times ``TILES_DOWN``, taken at the frame's first pixel. A frame starts at an accepted beat with ``s_axis_tuser[0]`` set, while the input is waiting for a frame start. ``s_axis_tlast`` must be set on pixel 31 of every tile and only there. ``s_axis_tuser[0]`` must be set on pixel 0 of the first tile of a frame and only there. When the frame's last tile has been taken, the input waits for the next frame start.

``s_axis_tready`` changes only at block boundaries, apart from padding (see Framing errors), reset and the one case below. A new block is taken from the port when the ring has enabled the block, and the block slot and engine that the block will take and the slot and engine after them are all free. The second pair is kept for a frame start in mid-block, whose new block opens in that pair at once after the padding, so ``s_axis_tready`` rises right after the padding. Once a block's first pixel is accepted, the block is taken whole, with ``s_axis_tready`` high for every one of its pixels. With ``m_axis_tready`` held high the block sustains one pixel per clock indefinitely. While the input waits for a frame start and a new block can be taken, ``s_axis_tready`` is high, and each beat without ``s_axis_tuser[0]`` is accepted and discarded.

No pair is kept for a block that a frame start in mid-block has opened. If that block receives a frame start in mid-block itself while no slot or no engine is free, ``s_axis_tready`` stays low after the padding until a slot and an engine are free, and no pixel is lost. This is the only case in which ``s_axis_tready`` is low inside a block other than padding and reset.

Framing errors
--------------

A beat that breaks the rules above is a framing error. It sets a sticky status bit and ends the frame as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Case
     - Status bit
     - Outcome
   * - ``s_axis_tlast`` set on pixel 0 to 30
     - ``TLAST_ERROR``
     - The beat is kept as that pixel. The block is padded with zero pixels to 32, closes the frame, and the input waits for a frame start.
   * - ``s_axis_tlast`` clear on pixel 31
     - ``TLAST_ERROR``
     - The beat is kept as pixel 31. The block closes the frame, and the input waits for a frame start.
   * - ``s_axis_tuser[0]`` set on pixel 1 to 31 of a block
     - ``SOF_ERROR``
     - The pixels received so far are padded with zero pixels to 32, and that block closes the frame. The beat then starts a new frame as its pixel 0.
   * - ``s_axis_tuser[0]`` set on pixel 0 of a tile other than the frame's first
     - ``SOF_ERROR``
     - The beat starts a new frame. The open frame is closed when the new frame's first block leaves.
   * - ``s_axis_tuser[0]`` clear on the pixel that should start a frame
     - none
     - The input is waiting for a frame start, so the beat is discarded. A beat discarded while the input waits for a frame start sets no status bit, whatever its ``s_axis_tlast``.

Padding takes one clock for each padded pixel, with ``s_axis_tready`` low. Both error bits are checked on the same beat. For a beat with ``s_axis_tuser[0]`` in mid-block, ``s_axis_tlast`` is checked at its place in the block that it ends. Where both apply, both bits are set and the ``s_axis_tuser[0]`` rule decides the outcome. A padded block is coded like any other.

Frame size
----------

The frame size is read from the core's copy of ``FRAME_SIZE`` at each frame start, at the edge given under Raw-only mode. A dimension below 2 tiles in that read, zero included, is taken as 2, and ``SIZE_ERROR`` is set. The smallest frame is therefore 2 x 2 tiles.

Frames of legal size close at least 29 ``clk`` cycles apart (24.4 ns). Up to three packed blocks wait at the output during a stall on ``m_axis_tready`` (the output register, its skid register and the packer's word register) and leave on consecutive cycles when the stall ends, while every later block takes the packer at least 14 cycles. The count transfer to the ring is pending for at most 3 ``ring_clk`` plus 2 ``clk`` cycles (16.7 ns, about 20 ``clk`` cycles), or 4 plus 3 (22.5 ns, about 27) with the extra edge that silicon can add at each crossing. It has therefore ended before the next close for any ``ring_clk`` period below 6.5 ``clk`` periods (5.47 ns).

Coding
======

Each block is coded three ways, and the mode with the fewest bits is sent. Ties go to raw, then to DPCM. Sizes are in bits. Every block of a raw-only frame is sent raw whatever its sizes (see Raw-only mode).

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Mode
     - Code
     - Size
     - Content
   * - raw
     - 0
     - 768
     - 32 pixels of 24 bits
   * - DPCM
     - 1
     - 36 + 31 (wY + wCo + wCg)
     - three widths, the first pixel whole, then 31 residual triples
   * - palette
     - 2
     - 292 + 96 W
     - residual width, eight centroids, 32 indices, then 32 residual triples

The mode is raw when 768 is not above either of the other sizes. Otherwise it is DPCM when the DPCM size is not above the palette size, and otherwise palette. Mode code 3 is never sent.

Residual widths
---------------

A width is the smallest two's-complement width that holds every residual of its set, and 0 when every residual of the set is zero. A residual of -1 alone needs width 1, a residual of 1 needs width 2, and the range -256 to 255 needs width 9. DPCM keeps one width for each of its three channels, and palette keeps one width for all residuals of the block.

DPCM
----

Each pixel is converted to YCoCg-R with integer arithmetic, where ``>>`` is an arithmetic shift (floor):

.. code-block:: text

   Co = R - B
   t  = B + (Co >> 1)
   Cg = G - t
   Y  = t + (Cg >> 1)

Y lies in 0 to 255, Co and Cg in -255 to 255. Pixel 0 is sent whole. Every other pixel is predicted from its left neighbour, and a pixel in column 0 from the pixel above it. A residual is the exact difference between the pixel's component and the prediction's (dY in -255 to 255, dCo and dCg in -510 to 510), so widths run up to 9 for Y and 10 for Co and Cg.

Palette
-------

Palette coding clusters the 32 pixels into eight entries:

#. Centroid ``j`` starts as pixel ``4j``, for ``j`` from 0 to 7.
#. Assignment pass: each pixel takes the index of the centroid nearest to it by the L1 distance over R, G and B. A tie goes to the lower index.
#. Update: for each centroid with ``c`` pixels assigned and channel sum ``s``, the channel becomes ``floor((2s + c) / (2c))``. A centroid with no pixels keeps its value.
#. A second assignment pass and a second update follow, the same as the first.
#. Coding pass: each pixel is coded with the index it was given in the second assignment pass, and with the residual of each channel against that centroid after the second update (pixel minus centroid, -255 to 255).

The eight centroids after the second update are the palette, and W is the width over all 96 residuals. An index found in the second pass is used as it is, even where the second update has moved another centroid nearer to the pixel.

Bit order
---------

A block's payload is a bit stream built by appending fields. A field of ``w`` bits with value ``v`` that is appended at stream position ``n`` puts bit ``i`` of ``v`` at position ``n + i``, and a negative residual is appended as the low ``w`` bits of its two's complement. Word ``k`` of the block carries stream bits ``64k`` to ``64k + 63``, with bit ``64k + i`` on ``m_axis_tdata[i]``. Bits past the end of the payload are zero. Where a field list below shows ``{R, G, B}``, it is the 24-bit value ``R*65536 + G*256 + B``, so B is appended first.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Fields, in stream order
   * - raw
     - pixel 0 to 31 as ``{R, G, B}``
   * - DPCM
     - wY (4), wCo (4), wCg (4); pixel 0 as ``{R, G, B}``; then for pixel 1 to 31: dY (wY), dCo (wCo), dCg (wCg)
   * - palette
     - W (4); centroid 0 to 7 as ``{R, G, B}``; index of pixel 0 to 31 (3 each); then for pixel 0 to 31: the B, G and R residuals (W each)

A field of width 0 takes no bits.

Compressed output
=================

A block leaves as ``ceil(size / 64)`` words, 12 at most, with ``m_axis_tlast`` on the last. ``m_axis_tuser`` carries the same value on every word of the block:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - mode
     - 0 raw, 1 DPCM, 2 palette
   * - [6:2]
     - length
     - words in the block, 1 to 12
   * - [7]
     - start of frame
     - set on every word of a frame's first block

Blocks leave in the order in which they arrived. ``m_axis_tvalid``, once high, stays high with the same data until the word is taken or ``rst_n`` falls. A stall on ``m_axis_tready`` holds ``s_axis_tready`` low at the next block boundary once 15 of the 16 block slots are allocated, since the 16th is kept for a frame start in mid-block (see Pixel input). A slot is freed when the packer has read its block, so packed blocks waiting at the output hold none. No block is lost.

While ``m_axis_tvalid`` is low, ``m_axis_tlast`` and ``m_axis_tuser`` are 0 and ``m_axis_tdata`` repeats the last word sent. There are two exceptions. Until the first ``clk`` edge after ``rst_n`` falls, ``m_axis_tlast`` and ``m_axis_tuser`` can still show the word that the reset dropped. After a core reset, ``m_axis_tdata`` is undefined until the first word leaves.

Register ring
=============

Packets
-------

A ring packet is 44 bits, moved by valid and ready on each side of the slice.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - [43]
     - response
     - 0 request, 1 response
   * - [42]
     - write
     - 1 write, 0 read
   * - [41:38]
     - hop
     - nodes still to pass
   * - [37:32]
     - address
     - register address
   * - [31:0]
     - data
     - write data, or read data in a response

The slice takes a packet when ``ring_in_valid`` and ``ring_in_ready`` are high on a rising edge of ``ring_clk``, and forwards every packet that it takes, in order:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Packet taken
     - Packet sent
   * - Response
     - unchanged
   * - Request, hop not 0
     - the same request with hop reduced by 1
   * - Write request, hop 0
     - the register is written, and the packet leaves with response set
   * - Read request, hop 0
     - the packet leaves with response set and data replaced by the register's value

When ``ring_out_ready`` is high, a packet leaves one ``ring_clk`` cycle after it was taken, and the slice takes one packet every cycle. A register write takes effect at the edge where the packet is taken, so a read that follows it on the ring returns the new value.

While ``ring_out_valid`` is low, ``ring_out_data`` holds the last packet sent. It is 0 from the first ``ring_clk`` edge after ``ring_rst_n`` falls until the first packet after the reset leaves.

Registers
---------

Unused bits read 0 and ignore writes. Addresses not listed read 0 and ignore writes, and their requests still turn into responses.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Addr
     - Name
     - Access
     - Bits (all reset to 0)
   * - 0x00
     - ``CONTROL``
     - RW
     - [0] ``ENABLE``, [1] ``FORCE_RAW``, [2] ``STOP_ON_ERROR``
   * - 0x01
     - ``FRAME_SIZE``
     - RW
     - [11:0] ``TILES_ACROSS``, [27:16] ``TILES_DOWN``
   * - 0x02
     - ``STATUS``
     - RW1C
     - [0] ``TLAST_ERROR``, [1] ``SOF_ERROR``, [2] ``SIZE_ERROR``, [3] ``COUNT_OVERRUN``
   * - 0x03
     - ``FRAMES_CLOSED``
     - RO
     - [15:0] frames closed since the last ring reset, wrapping
   * - 0x04
     - ``COUNT_RAW``
     - RO
     - [23:0] raw blocks in the last closed frame
   * - 0x05
     - ``COUNT_DPCM``
     - RO
     - [23:0] DPCM blocks in the last closed frame
   * - 0x06
     - ``COUNT_PALETTE``
     - RO
     - [23:0] palette blocks in the last closed frame

Writing 1 to a ``STATUS`` bit clears it. Where a write that clears a bit meets an update that sets it, the bit ends set.

``FORCE_RAW`` is new in release 1.1. In a release 1.0 macro, ``CONTROL[1]`` reads 0 and ignores writes.

``STOP_ON_ERROR`` is new in release 1.4, where it is added by the ECO on the base layout. In releases 1.0 to 1.3 and in the base layout of 1.4, ``CONTROL[2]`` reads 0 and ignores writes. The reference model has the bit as an option that is off by default.

Enable, raw-only mode and frame size
------------------------------------

``ENABLE``, ``FORCE_RAW`` and ``FRAME_SIZE`` reach the core together, as one transfer. The ring side starts a transfer whenever none is pending and the programmed word (the three fields) differs from the word last sent, and once after a reset of either domain. The core uses ``ENABLE`` at the next block boundary, and ``FORCE_RAW`` and ``FRAME_SIZE`` at the next frame start. A transfer takes up to 4 ``ring_clk`` cycles plus 4 ``clk`` cycles. The core's copies change at the third ``clk`` edge after the ``ring_clk`` edge at which a transfer starts. Software should write ``FRAME_SIZE`` before it sets ``ENABLE``, since a transfer can carry the new enable with the old size. While ``ENABLE`` is clear, the input finishes the block that it has started and then holds ``s_axis_tready`` low. Blocks already taken are coded and sent.

Clearing ``ENABLE`` in mid-frame leaves the frame open. If the core's copy of ``ENABLE`` is clear in any cycle in which the input is between blocks, the input waits for a frame start once ``ENABLE`` is set again, and the open frame is closed when the new frame's first block leaves. A cycle between blocks is one in which no block is open and no beat is accepted. If ``ENABLE`` is set again before the block in progress ends, the frame goes on as if ``ENABLE`` had stayed set.

Raw-only mode
-------------

A frame is raw-only when the core's copy of ``FORCE_RAW`` is set at its frame start. The core reads its copies of ``FORCE_RAW`` and ``FRAME_SIZE`` at the same edge: the first ``clk`` edge after the one at which the frame's first beat is accepted, or, for a frame start that arrives in mid-block (see Framing errors), the edge at which the held beat opens the new block after the padding. Every block of a raw-only frame is sent raw (mode 0, length 12) and counted in ``COUNT_RAW``, padded blocks included. The engines and the DPCM coder still code every block, and only the choice of mode changes. A frame that started before the core's copy changed keeps its coding to its last block, so blocks of two frames in flight can leave in different modes. ``FORCE_RAW`` has no effect on ``ENABLE``, on framing or on the counts' timing.

The three fields cross in one transfer, so what the core sees depends on how they were written:

- ``ENABLE`` and ``FORCE_RAW`` written in one ``CONTROL`` packet reach the core at the same edge. From a disabled input, the first frame taken after the enable is then raw-only.
- ``CONTROL`` and ``FRAME_SIZE`` written in two packets reach the core in one transfer if the second write is taken while an earlier transfer is still pending, because the next transfer then starts only after that one and carries every field as it stands. With no transfer pending, the first write starts a transfer at the next ``ring_clk`` edge, so two packets on consecutive ``ring_clk`` cycles travel in two transfers. A frame that starts between two transfers takes the fields of the first and the old values of the others.
- Clearing ``ENABLE`` and setting ``FORCE_RAW`` in one packet closes the input at the next block boundary, and the first frame after ``ENABLE`` is set again is raw-only unless ``FORCE_RAW`` has been cleared by then.

Frame counts and status
-----------------------

The core counts the blocks of each mode as they leave ``m_axis``. A frame closes when the last word of its last block leaves, or, for a frame cut short by a ``s_axis_tuser[0]`` on a tile boundary or by ``ENABLE``, when the last word of the next frame's first block leaves, before that block is counted. At a close, the core sends the three counts, the new ``FRAMES_CLOSED`` and its sticky status bits to the ring side as one transfer, which updates the four read-only registers together and ORs the bits into ``STATUS``. The core then clears the bits that it sent. A close that finds the previous transfer still pending sets ``COUNT_OVERRUN``, and its counts are lost, though ``FRAMES_CLOSED`` counts it. With legal frame sizes this never happens.

The transfer is timed by edges:

- The core counts a close at the second ``clk`` edge after the frame's last word is transferred, or at the first edge for a frame closed by the next frame's first block. The transfer starts at that edge.
- The four read-only registers and ``STATUS`` change at the third ``ring_clk`` edge after it. Only edges at which the ring side is out of reset count, so a close counted before the ring side has left a reset waits for it.
- The transfer stays pending until the second ``clk`` edge after the registers change. A close counted at that edge or earlier finds it pending.

These counts, the control transfer's (see Enable, raw-only mode and frame size) and those under Resets are for synchronizers that take a changed input at the next edge, as in simulation. In silicon each crossing can take one edge more.

Status bits
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bit
     - Set when
   * - ``TLAST_ERROR``
     - ``s_axis_tlast`` is on a pixel other than 31, or missing on pixel 31
   * - ``SOF_ERROR``
     - ``s_axis_tuser[0]`` is set on a pixel other than a frame's first
   * - ``SIZE_ERROR``
     - the frame size read at a frame start has a dimension below 2
   * - ``COUNT_OVERRUN``
     - a frame closes while the previous close is still crossing to the ring

``TLAST_ERROR`` and ``SOF_ERROR`` count as raised at the first ``clk`` edge after the one that accepts their beat, and ``SIZE_ERROR`` at the edge at which the frame size is read, so a close counted at that edge or earlier does not carry the bit and a later one does.

Stop on error
-------------

``STOP_ON_ERROR`` lets software stop the input after a stream fault without polling ``STATUS``. It is held in the ring slice and is not sent to the core.

While ``STOP_ON_ERROR`` is set, a count transfer that brings any of the four status bits clears ``ENABLE`` at the ``ring_clk`` edge at which it updates the read-only registers and ``STATUS``. The bit must have been set before that edge. The cleared ``ENABLE`` reaches the core by the control transfer, as a software clear does, so the input closes at the next block boundary after it arrives and the open frame stays open. A transfer without status bits leaves ``ENABLE`` as it is.

A status bit is sent with the first close counted after it is raised, which can be the close of an earlier frame whose last block is still leaving. The edges from that close to the closed input are those of the count transfer (see Frame counts and status), then those of the control transfer (see Enable, raw-only mode and frame size), then the rest of the block in progress. At one pixel per clock the input can take several more blocks in that time, and they are coded, sent and counted as usual.

Software restarts the input by writing ``CONTROL`` with ``ENABLE`` set. As after a software clear, the input then waits for a frame start, and the frame left open is closed when the new frame's first block leaves.

Special cases:

- Bits already in ``STATUS`` never stop the block, whether they were there when ``STOP_ON_ERROR`` was set or a later transfer carries none. A transfer that brings a bit that ``STATUS`` already holds does stop it.
- A close that finds the previous transfer pending sends nothing. Its ``COUNT_OVERRUN`` is carried by the next transfer, which then stops the block.
- A ring reset clears ``STOP_ON_ERROR`` with the other registers. A core reset leaves it as it is. A count transfer that the core reset abandons stops nothing, and one that it does not abandon stops the block as usual (see Resets).

Resets
======

Each domain has its own reset, asserted asynchronously and released in step with its clock inside the block. Each reset is also passed to the other domain, so the crossings between them start again cleanly. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every block in flight is dropped. A block being sent on ``m_axis`` stops where it is, without ``m_axis_tlast``. The core's copies of ``ENABLE`` and ``FORCE_RAW`` are cleared, the open frame's counts are lost, and a pending count transfer is taken or abandoned at the edges given below. The ring registers keep their values, ``FRAMES_CLOSED`` included, and the core keeps its frame count, so the next transfer carries every close counted since the last ring reset, even one whose own transfer the reset abandoned. The core's sticky status bits that were not yet sent are cleared, and the ring side sends ``ENABLE``, ``FORCE_RAW`` and ``FRAME_SIZE`` again once the core's reset has ended, so the input stays closed until they arrive. The input then waits for a frame start.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Every register returns to 0 and a packet held in the slice is discarded. The core's copies of ``ENABLE``, ``FORCE_RAW`` and ``FRAME_SIZE`` are cleared at the first ``clk`` edge after ``ring_rst_n`` falls, so the input closes at the next block boundary after that edge, and blocks already taken are still coded and sent. A frame start in mid-block still opens its new block (see Framing errors), and that frame takes the cleared size, 2 x 2, and is coded normally, unless new values have reached the core by then. A count transfer whose registers have not changed when ``ring_rst_n`` falls is abandoned, and the core's unsent status bits are cleared. A close that would be counted at a ``clk`` edge from the first after ``ring_rst_n`` falls until the end of the ring reset in the core is lost, because the core's frame count is held at 0. A frame still open at the end of the ring reset counts all its blocks when it closes. The ring side then sends the reset word (``ENABLE`` and ``FORCE_RAW`` clear) to the core.
   * - both
     - both lengths
     - Everything returns to its reset state.

A ring reset discards any packet that the slice holds, because valid and ready protect only packets that have not yet been taken. A ring master must therefore drain the ring before it resets a slice, or time out and repeat its request.

The core sees either reset, and the ring side its own, from the moment the pin falls until the second rising edge of the domain's own clock after the pin is released, because of the synchronizers. The ring side takes the core reset as sampled by ``ring_clk``, from the first ``ring_clk`` edge after ``rst_n`` falls until the second ``ring_clk`` edge after its release. A clock may stop after a release, and the reset then ends in that domain at its second edge whenever it comes.

- ``ring_in_ready`` rises after the second rising edge of ``ring_clk`` that follows the release of ``ring_rst_n``, so a packet offered from the first cycle after the release is taken at the third edge.
- After ``rst_n``, the ring side resends ``ENABLE``, ``FORCE_RAW`` and ``FRAME_SIZE`` at its first ``ring_clk`` edge out of reset. Counting from the first ``clk`` edge that comes after the resend and after the end of the core reset, ``s_axis_tready`` rises at the fourth edge if ``ENABLE`` is set, so a beat offered from the release on is taken at the fifth.
- A count transfer whose registers change at the first ``ring_clk`` edge after ``rst_n`` falls is taken whole at that edge, where the four read-only registers and ``STATUS`` change and ``STOP_ON_ERROR`` can clear ``ENABLE`` with them. A transfer whose registers have not changed by then is abandoned.
- A close is lost if the core is in either reset at the edge where it would be counted (see Frame counts and status).
- A status bit raised while the core is in either reset is lost.

Power
=====

From release 1.2 the core stops its own clock when it has no work. Nothing of this is visible at the ports: every output, ``s_axis_tready`` included, behaves in every ``clk`` cycle as it would with a free-running clock, and no register or reset rule depends on it.

The engines, the DPCM coder and the packer gate their clocks by their own work, as in 1.0. The input stage, the decision, the output stage and the control of the two stores are clocked through root gates whose enable is

- ``awake``, or
- ``s_axis_tvalid``, straight from the port, so that a beat offered while the core sleeps is taken at the same edge as in 1.1, or
- the core reset, as the core sees it.

``awake`` is set to 1 by a core reset, and at each ``clk`` edge that follows a cycle with any of the wake terms below. It stays set for a hold-off of 2 ``clk`` cycles after the last such cycle, so the gated units receive the two edges that follow the last cycle of work, and their clock stops from the third. With a wake term in cycle *n* and none after it, ``awake`` is high in cycles *n* + 1 and *n* + 2.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Wake term
     - Holds while
   * - Input
     - ``s_axis_tvalid`` is high
   * - Block being received
     - a block is open at the port, padded, or has a held frame start, or a taken beat is in the input pipeline
   * - Allocated slot
     - any of the 16 block slots is allocated, from the block's first pixel until the packer frees it, so blocks inside the engines and the DPCM coder count
   * - Store access
     - a read of either store or a candidate row write is in progress
   * - Packer
     - the packer is active
   * - Output word
     - ``m_axis_tvalid`` is high, stalled or not, or the output holds a second word
   * - Count snapshot
     - a count transfer to the ring is pending
   * - Status update
     - a status bit is being raised towards the ring
   * - Control capture
     - the core takes a new ``ENABLE``, ``FORCE_RAW`` and ``FRAME_SIZE`` from the ring side
   * - Ring reset
     - the ring reset is seen in the core

The core side of both transfers, both reset synchronizers and the wake logic run on the ungated clock, so a ring write reaches the core copies and a count acknowledge reaches the core whether the core sleeps or not. The wake on a control capture lets the input stage see a changed ``ENABLE`` at the next edge, as in 1.1. The minimum reset lengths are unchanged.

In scan shift every gate is open (``scan_en``), and the wake logic's flops are on ungated chain segments.

The idle figure, with the clock running and no input for 2,000 cycles, is at most 5% of the sustained figure in release 1.2 (standard cells at TT).

Order where requests meet
=========================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A register write and a read of it on the ring
     - Ring order decides. Each packet sees the registers as left by the packets ahead of it.
   * - A ``STATUS`` clear and a status update from the core in the same ``ring_clk`` cycle
     - The bit ends set.
   * - A frame close and a read of the counts
     - The read returns either the old or the new set. The four registers change in the same cycle.
   * - ``ENABLE`` cleared while a block is being taken
     - The block is taken whole. ``s_axis_tready`` falls at the block boundary.
   * - A ``FRAME_SIZE`` write in mid-frame
     - It applies from the next frame start.
   * - A ``FORCE_RAW`` write in mid-frame
     - It applies from the next frame start. Blocks of the open frame keep their coding.
   * - Two writes to one register before a transfer to the core ends
     - Only the last word is sure to reach the core. The core never sees a value that was not written.
   * - A ``CONTROL`` write at the ``ring_clk`` edge at which ``STOP_ON_ERROR`` clears ``ENABLE``
     - ``ENABLE`` ends clear. ``FORCE_RAW`` and ``STOP_ON_ERROR`` take the written values.
   * - A ``CONTROL`` write that sets a clear ``STOP_ON_ERROR`` at the edge at which a transfer brings a status bit
     - The write is taken whole and nothing stops. The bit acts from the next transfer.
   * - ``STOP_ON_ERROR`` set while ``STATUS`` holds bits
     - Nothing stops. Only a later transfer that brings a bit stops the block.
