Integration notes
=================

Bagamoyo-OFE is delivered as one hardened block, ``ofe``, for the ISP of the phone's application
processor, which has one instance. This page says what you need to place it, connect it, clock it and
program it. The ports, streams and registers are in the interface page, the pin order in the Pin order
document, and the outline, macros and power grid in Floorplan and clocking.

Placement in the ISP
--------------------

Put the block with its south edge against the ISP stream switch: the four wide streams leave and enter
there, with 270 ps of input and output budget on each side, which leaves no room for a channel or
repeaters between the two. The register ring, the scan ports, the clocks and the resets are on the
west edge; the ring's 4.5 ns budgets allow it to pass other blocks on the way. The block's supply
pins are its M9 straps; M8 and M9 over the block carry only its supply.

Clocks
------

=============  ==========================  ======================================================
Clock          Period                      Source
=============  ==========================  ======================================================
``core_clk``   673.4 ps (func), 5 ns       the ISP's video clock at 1.25 times 1,188 MHz
               (shift)
``ring_clk``   10 ns (func), 5 ns (shift)  the register ring's clock, asynchronous to core_clk
=============  ==========================  ======================================================

The block builds its own clock trees from the two pins. It has no generated clocks and no clock
outputs. The crossings between the two clocks are inside the ring node, through two-stage
synchronizers with the data held stable by a four-phase handshake, so you need no timing between the
clocks outside the block.

Resets
------

Both resets are active low and asynchronous at the pin, and each is synchronized inside its own
domain. Hold each one low for at least 40 ns. The stream switch's channels to the block must be reset
together with ``core_rst_n``: a core reset abandons the frame in flight, and the block then expects
every stream to start a new frame from its first beat. Write ``START`` at least 8 ``ring_clk`` cycles
after the core reset ends.

Programming a frame
-------------------

#. Write ``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``LAMBDA``, ``REACH`` and the four band origins.
#. Write ``START``. The block copies the registers on that ring edge; later writes apply to the next
   frame.
#. Feed the four input streams in the orders of the interface page: the DMA sends the pyramid levels
   coarsest first, the homography rows once per level-3 strip, and the coarser level's final flow back
   on coarser-flow-in from the block's own flow-out.
#. Poll ``STATUS`` until busy and start pending both read 0, then read the three event counters of the
   frame.

For 4K at 120 frames a second, keep ``REACH`` at 2 or below. ``LAMBDA`` below 26 can leave pixels
with a zero inverse tensor; such pixels keep their flow.

Scan
----

The block has 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``) stitched by placement and
balanced in length. ``scan_en`` must be 0 in functional mode. The ``ring_clk`` flip-flops lead one
chain, followed by a lockup latch. Shift at 200 MHz on both clocks. The chain description is written
with the other hand-off views.

Hand-off views
--------------

``make views`` builds the hand-off views of the final layout in ``build/ofe/views/`` and checks
them against each other. The timing models are written one mode and corner per session, from an SDC
without driving cells, so that the fast view keeps the fast corner's clock-to-output delays and the
driver of the top is not counted twice.

============================  ==============================================================
File                          Contents
============================  ==============================================================
``ofe.gds``                   layout, with the SRAM macros as empty cells
``ofe.lef``                   abstract, 362.88 x 181.44 um, supply pins on M9
``ofe_func_ss.lib``           functional timing model at SS (0.63 V, 100 C)
``ofe_func_ff.lib``           functional timing model at FF (0.77 V, 0 C)
``ofe_shift_ss.lib``          scan shift timing model at SS
``ofe_shift_ff.lib``          scan shift timing model at FF
``ofe.v``                     netlist without taps and fill
``ofe.spef``                  extracted parasitics
``func.sdc``, ``shift.sdc``   constraints of each mode, port budgets resolved to a register clock pin
``ofe_scan_chains.txt``       every chain's flip-flops in shift order, with clock and polarity
============================  ==============================================================

The models carry hold constraints of about 280 ps at the stream inputs at SS, because the clock
tree inserts about 380 ps between ``core_clk`` and the registers. The top must balance its own tree
to that latency. The scan flip-flops have an inverting output only, so the bit held at each position
is the shifted bit or its inverse, as the chain description gives.
