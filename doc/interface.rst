Bagamoyo-OFE interface
======================

Bagamoyo-OFE (level and top module ``ofe``) is fed by the ISP stream switch on its south edge and
programmed over the register ring on its west edge. This page gives everything that can be seen at
the ports and registers. The arithmetic behind the flow values is in the specification.

Ports
-----

South edge, west to east in the stream switch's pin order (bit 0 first within a bus):

=====================  =====  ==========  ===========================================
Port                   Width  Direction   Use
=====================  =====  ==========  ===========================================
``pix_in_data``        128    in          previous and current frame rows
``pix_in_valid``       1      in
``pix_in_ready``       1      out
``cflow_in_data``      64     in          coarser level's flow
``cflow_in_valid``     1      in
``cflow_in_ready``     1      out
``homog_in_data``      64     in          per-row homography coefficients
``homog_in_valid``     1      in
``homog_in_ready``     1      out
``flow_out_data``      64     out         final flow of the level
``flow_out_valid``     1      out
``flow_out_ready``     1      in
=====================  =====  ==========  ===========================================

West edge, north to south:

=====================  =====  ==========  ===========================================
Port                   Width  Direction   Use
=====================  =====  ==========  ===========================================
``core_clk``           1      in          1.485 GHz (functional), 200 MHz (scan shift)
``core_rst_n``         1      in          active low, asynchronous assertion
``ring_clk``           1      in          100 MHz (functional), 200 MHz (scan shift)
``ring_rst_n``         1      in          active low, asynchronous assertion
``ring_in_data``       8      in          register ring, upstream
``ring_in_valid``      1      in
``ring_out_data``      8      out         register ring, downstream
``ring_out_valid``     1      out
``scan_en``            1      in          held at 0 in functional mode
``scan_in``            16     in          one bit per scan chain
``scan_out``           16     out         one bit per scan chain
=====================  =====  ==========  ===========================================

All stream ports and ``flow_out`` are in the ``core_clk`` domain. The ring ports are in the
``ring_clk`` domain. Every output is driven by a flip-flop.

Streams
-------

Every stream is valid/ready. A beat transfers on a rising edge of ``core_clk`` on which both valid and
ready are high. The sender must hold data stable while valid is high and ready is low, and must not
drop valid before the transfer. Ready may rise and fall at any time. When ``core_rst_n`` falls, every
ready and ``flow_out_valid`` are low after the third ``core_clk`` edge and up to the first edge after
the synchronized reset ends, so no beat transfers from the fourth edge. Beats that transfer on the
first three edges belong to the abandoned frame.

A frame is processed level by level, coarsest first (level 3, 2, 1, 0), and each level in strips 64
pixels wide, west to east. Level ``n`` has width ``Wn = FRAME_WIDTH >> n`` and height
``Hn = FRAME_HEIGHT >> n``. Strip ``s`` starts at level column ``x0 = 64 s`` and is
``ws = min(64, Wn - x0)`` pixels wide. For a 4K frame the last strip of level 3 is 32 pixels wide.
The four input streams and the output stream each carry their own sequence for the frame, in the order
below, and are independent of one another: the block takes each one when it needs it.

Pixel-in
~~~~~~~~

For each strip, pixel-in carries ``Hn + 47`` row pairs, ``j = 0 .. Hn + 46``. Pair ``j`` is 17 beats:

- 11 beats of the band row: previous frame, level ``n``, row ``j - 21 + OY[n]``, columns
  ``x0 - 32 + OX[n]`` to ``x0 + 95 + OX[n]`` (128 pixels, then 4 padding pixels);
- 6 beats of the template row: current frame, level ``n``, row ``j - 34``, columns ``x0 - 1`` to
  ``x0 + 70`` (72 pixels; the block uses the first 66).

A beat carries 12 pixels of 10 bits, the first pixel in bits 9:0 and pixel ``i`` in bits
``10 i + 9 : 10 i``. Bits 127:120 are ignored. A row or column that lies outside the level's frame
is sent as the nearest pixel inside it (coordinates clamped to the frame), so the block reads an edge
pixel wherever a sample falls outside the frame. Template rows outside the frame and template columns
beyond ``x0 + ws`` are read and ignored. Padding pixels are ignored.

Coarser-flow-in
~~~~~~~~~~~~~~~

At levels 2, 1 and 0, each strip takes ``Hn`` row packets of 16 beats. The packet for row ``y``
carries the final flow of level ``n + 1`` at row ``y >> 1``, columns ``x0 / 2`` to ``x0 / 2 + 31``.
A beat carries two pixels: bits 31:0 for the even column, bits 63:32 for the odd one, each with
``u`` in bits 15:0 and ``v`` in bits 31:16. Columns beyond the coarser level's width are ignored.
Level 3 takes nothing on this stream.

Homography-in
~~~~~~~~~~~~~

At level 3, each strip takes ``H3`` row packets of 3 beats, one per level-3 row in order. The
firmware therefore sends the 270 row homographies of a 4K frame once per level-3 strip, eight times in
all, in strip order. The packet of row ``y`` holds the row's homography with ``y`` already folded in:

====  ============  ============  ==============================
Beat  Bits 31:0     Bits 63:32    Format
====  ============  ============  ==============================
0     ``hx0``       ``hx1``       ``hx0`` s32 with 20 fraction bits, ``hx1`` s32 with 28
1     ``hy0``       ``hy1``       as beat 0
2     ``hw0``       ``hw1``       both s32 with 28 fraction bits
====  ============  ============  ==============================

Levels 2, 1 and 0 take nothing on this stream.

Flow-out
~~~~~~~~

For each strip of each level, flow-out carries rows 0 to ``Hn - 1`` in order, each as ``ws / 2``
beats in the format of coarser-flow-in (first beat for columns ``x0`` and ``x0 + 1``). Flow is
signed 16-bit with 5 fraction bits, in pixels of that level.

Register ring
-------------

The ring carries packets of four bytes, one byte per ``ring_clk`` cycle with valid high on four
consecutive cycles:

====  =====================================================================
Byte  Content
====  =====================================================================
0     bit 7 response, bit 6 read (1) or write (0), bits 5:0 node address
1     register address
2     data bits 7:0
3     data bits 15:8
====  =====================================================================

The block's node address is ``0x2C``. Every byte that enters is passed on exactly four ``ring_clk``
cycles later, with its valid, so a packet has arrived whole before its first byte leaves. A packet whose byte 0 has the response bit clear and the block's node
address is executed: a write stores bytes 2 and 3 in the register, a read replaces bytes 2 and 3 with
the register's value, and in both cases the response bit is set on the way out. Every other packet
passes unchanged, and so does a packet that the block has already answered. A write to a read-only
or unused address changes nothing, and a read of an unused address returns 0. If valid falls within
a packet, the bytes received are passed on unchanged, nothing is executed, and the next byte with
valid high starts a new packet.

While ``ring_rst_n`` is asserted (from the third ``ring_clk`` edge after the pin falls), and until
two ``ring_clk`` edges after the synchronized reset ends,
``ring_out_valid`` is low and nothing on the ring input is taken.

Registers
---------

All registers are 16 bits wide. Fields not listed read 0.

=======  ====================  ======  =========  ==================================================
Address  Name                  Access  Reset      Content
=======  ====================  ======  =========  ==================================================
0x00     ``CTRL``              W       0          bit 0 ``START``: writing 1 requests a frame, reads 0
0x01     ``STATUS``            R       0          bit 0 busy, bit 1 start pending (see below)
0x02     ``FRAME_WIDTH``       RW      3840       level-0 width, a multiple of 16, 128 to 4096
0x03     ``FRAME_HEIGHT``      RW      2160       level-0 height, a multiple of 8, 16 to 2304
0x04     ``LAMBDA``            RW      64         regularizer, unsigned
0x05     ``REACH``             RW      2          bits 3:0, horizontal reach ``r``; 15 acts as 14
0x08     ``BAND_ORIGIN_3``     RW      0          bits 7:0 ``OX[3]``, bits 15:8 ``OY[3]``, signed
0x09     ``BAND_ORIGIN_2``     RW      0          as above, level 2
0x0A     ``BAND_ORIGIN_1``     RW      0          as above, level 1
0x0B     ``BAND_ORIGIN_0``     RW      0          as above, level 0
0x10     ``REACH_COUNT``       R       0          samples beyond the reach in the last frame
0x11     ``OFFSET_COUNT``      R       0          passes whose window offset was clamped
0x12     ``SAT_COUNT``         R       0          updates that saturated ``u`` or ``v``
0x13     ``FRAME_COUNT``       R       0          frames completed since the core reset
0x1E     ``CONFIG``            R       ``LANES``  bits 3:0 ``LANES``, the build's number of solver lanes (2 in the delivered block)
0x1F     ``ID``                R       0x0FE1     block identifier
=======  ====================  ======  =========  ==================================================

The three event counters give the last completed frame: the core counts during a frame, stopping at
0xFFFF, and the counts replace the registers' values when the frame completes. ``FRAME_COUNT`` wraps.

Register copy and frame start
-----------------------------

The registers live in the ``ring_clk`` domain. The core works from its own copy of registers 0x02 to
0x0B. The copy is made in one transfer from a snapshot, in these cases:

- Writing ``START`` takes the snapshot on the same ``ring_clk`` edge as the write and sets start
  pending. When the core is idle it copies the snapshot and starts the frame. A frame therefore uses the
  register values present when ``START`` was written, and every later write applies to the next frame.
- ``START`` written while a frame runs is held as pending, with its snapshot, and that frame starts as
  soon as the running one ends. ``START`` written while a start is already pending is ignored.
- After ``core_rst_n`` alone, the core requests a copy, and the ring node answers with a snapshot
  taken when the request arrives. A core reset cancels a pending start, so no frame starts until
  ``START`` is written again. The cancel takes effect when the core's request reaches the ring node,
  at most 8 ``ring_clk`` cycles after ``core_rst_n`` rises, so a ``START`` written while
  ``core_rst_n`` is low is cancelled too. Write ``START`` at least 8 ``ring_clk`` cycles after the
  core reset ends.
- Start pending reads 1 from the ``START`` write until a status transfer shows that the core has
  taken that frame, so a poll that sees busy 0 and start pending 0 knows that the frame has completed.

A frame completes when its last beat has transferred on every stream, including the trailing
pixel-in pairs that no pass needs. The core's busy and counters change at most 208 ``core_clk``
cycles after the last of these beats. The status registers 0x01 and 0x10 to 0x13 are copied from the
core to the ``ring_clk`` domain by the same kind of transfer, continuously, so a read returns values
at most 24 ``ring_clk`` cycles old.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a two-stage
synchronizer in their own domain. Every control and valid flip-flop then resets synchronously, from
the third edge of its clock after the pin falls; data registers keep their contents. Each must stay low for at
least 40 ns, alone or together, which covers four ``ring_clk`` cycles and the handshakes between the
domains.

=========================  ==========================================================================
Reset                      Effect
=========================  ==========================================================================
``core_rst_n`` alone       The frame in progress is abandoned and a pending start is cancelled. The
                           stream switch's channels to the block are reset with ``core_rst_n``, so
                           every stream starts a new frame from its first beat at the next ``START``. The core's register copy is
                           refreshed as above. Ring reads return the values written before the reset,
                           and the status registers read busy 0 and counts 0 once the next status
                           transfer arrives.
``ring_rst_n`` alone       Every register returns to its reset value and a pending start is lost.
                           A frame in progress runs to its end with the core's copy. Status registers
                           read 0 until the next status transfer arrives.
both                       Both of the above. The block is idle, with every register at its reset
                           value.
=========================  ==========================================================================

An access in the first cycle after a reset ends is legal: a ring packet whose byte 0 arrives on the
third ``ring_clk`` edge after the synchronized reset ends is executed, and a stream beat can transfer
as soon as ready is high.

Stalls and ordering
-------------------

- Every stream can stall at any beat for any number of cycles. Results do not depend on stalls.
- While ``flow_out_ready`` is low the block stops taking input once its two spare flow rows are full,
  and resumes without loss.
- A strip starts only when every beat of the strip before it has transferred on every stream,
  flow-out included. If the last of them is a pixel-in beat that transfers 200 or more cycles after
  the strip's last flow-out beat, ``pix_in_ready`` rises for the next strip on the seventh
  ``core_clk`` edge after that transfer, or on the eighth when the next strip begins a new level.
- Ring writes during a frame are stored at once and take effect at the next frame start. Ring reads
  during a frame return the bank's current values and the latest status copy.
- A ring packet and a status transfer that reach the status registers on the same ``ring_clk`` edge:
  the read returns the value from before that edge.
