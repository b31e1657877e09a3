Integration notes
=================

Bagamoyo-OFE is delivered as one hardened ASAP7 block, ``ofe``, of 362.88 x 181.44 um with sixteen
SRAM macros inside. It meets the ISP stream switch on its south edge and the register ring, scan,
clocks and resets on its west edge. The ports, streams and registers are described in the interface
document, and the outline, macros and power grid are derived in Floorplan and clocking. The figures
on this page come from run 018 on the layout of commit d89df5b unless another run is named.

Placement in the ISP
--------------------

Place the block with its south edge against the stream switch. The four wide streams leave and enter
there with 270 ps of input and output budget on each side, which leaves no room for a channel or
repeaters between the two. The ring, scan, clock and reset pins are on the west edge, and the ring's
4.5 ns budgets allow its wires to pass other blocks on the way.

=====================  ===================================================================
Item                   Value
=====================  ===================================================================
Outline                362.88 x 181.44 um, origin at the south-west corner
Core (rows)            358.56 x 177.12 um, 2.16 um inside the outline on every side
Signal routing         M2 to M7
Supply                 M8 and M9 straps, supply pins on M9
South pins             328 on M5, x 4.848 to 357.984 um, about 1.08 um apart
West pins              55 on M4, y 127.344 down to 5.424 um, about 2.26 um apart
Pin shape              0.024 x 0.24 um, touching the outline
=====================  ===================================================================

The pin order, bit by bit, is given in the Pin order document, and ``make views`` checks that every
signal pin of the final layout stands in that order with the direction that the document gives.
The abstract obstructs M1 to M9 over the whole outline, so you must not route over the block on any
layer. Reach each signal pin from outside the outline on its own layer, and connect the supply by
laying your M9 straps onto the block's pin straps.

The SRAM macros are placed as the table below shows (orientations and channels are derived in
Floorplan and clocking). Each macro has a 2 um halo that is kept free of rows and cells, and that
halo is also the placement keep-out. Nothing of the parent may be placed inside the outline.

===========  ================  =====  =================================================
Memory       Master            Count  Place
===========  ================  =====  =================================================
tensor       fakeram7_64x256   4      north edge, the two western pairs
template     fakeram7_64x256   2      north edge, the third pair
flow         fakeram7_64x256   2      north-east corner, stacked 4 um apart
band         fakeram7_256x32   8      four pairs in the south centre, 18.9 um above the
                                      core edge
===========  ================  =====  =================================================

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
outputs. The registers cross between the clocks by a request and acknowledge handshake through
two-stage synchronizers, with the data held stable, so you need no timing between the two clocks
outside the block. In functional mode every path between them is bounded to one ``core_clk`` cycle
inside the block, and in shift mode both clocks come from the tester in phase at 5 ns.

The clock trees insert 382 to 453 ps between the ``core_clk`` pin and its sinks at SS (395 to
407 ps at the port registers), and 233 to 239 ps on ``ring_clk`` (``make clock-report``). The
models carry these latencies as clock tree paths. Balance the tree that clocks the stream switch's
port registers to the same latency, because the port budgets count from the mean arrival of each
clock at the block's registers.

Resets
------

Both resets are active low. Each is asserted asynchronously at the pin and released through a
two-stage synchronizer in its own domain. Every control and valid flip-flop resets synchronously from
the third edge of its clock after the pin falls, and data registers keep their contents. Hold each
reset low for at least 40 ns, alone or together, which covers four ``ring_clk`` cycles and the
handshakes between the domains.

=========================  =========================================================================
Reset                      Effect at the ports
=========================  =========================================================================
``core_rst_n`` alone       Every ready and ``flow_out_valid`` are low after the third ``core_clk``
                           edge that follows the fall of the pin and up to the first edge after the
                           synchronized reset ends, so no beat transfers from the fourth edge. The
                           frame in progress is abandoned, with the beats that transfer on the first
                           three edges, and a pending start is cancelled. The ring keeps working,
                           and its reads return the values written before the reset.
``ring_rst_n`` alone       From the third ``ring_clk`` edge after the pin falls until two
                           ``ring_clk`` edges after the synchronized reset ends, ``ring_out_valid``
                           is low and nothing on the ring input is taken. Every register returns to
                           its reset value. A frame in progress runs to its end on the streams.
both                       Both of the above. The block is idle with every register at its reset
                           value.
=========================  =========================================================================

Reset the stream switch's channels to the block together with ``core_rst_n``, because the block
expects every stream to start a new frame from its first beat after a core reset. Write ``START``
at least 8 ``ring_clk`` cycles after the core reset ends, or the cancel that the core reset sends to
the ring node can still remove it.

Programming a frame
-------------------

#. Write ``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``LAMBDA``, ``REACH`` and the four band origins.
#. Write ``START``. The block copies the registers on that ring edge, and later writes apply to the
   next frame.
#. Feed the four input streams in the orders that the interface document gives.
#. Poll ``STATUS`` until busy and start pending both read 0, then read the three event counters of
   the frame.

The delivered block has two solver lanes and sustains 4K at 60 frames a second with ``REACH`` at
2 or below.

Port budgets
------------

The budgets below are the external delays of the constraints, counted from the mean arrival of the
port's clock at the block's registers. Both modes assume a ``BUFx2_ASAP7_75t_L`` driving every input,
a load of 4 fF on every port, and 10 fF on the ring ports.

==========================================  =========  ==================  ==================
Ports                                       Clock      func, max / min     shift, max / min
==========================================  =========  ==================  ==================
stream data and valid, ``flow_out_ready``   core_clk   270 / 0 ps          1,000 / 0 ps
stream readies, ``flow_out_data``,          core_clk   270 / 0 ps          1,000 / 0 ps
``flow_out_valid``
``ring_in_*``, ``ring_out_*``               ring_clk   4,500 / 0 ps        1,000 / 0 ps
``scan_in[0]``                              ring_clk   4,500 / 0 ps        1,000 / 0 ps
``scan_in[15:1]``, ``scan_out[15:0]``       core_clk   270 / 0 ps          1,000 / 0 ps
``core_rst_n``, ``ring_rst_n``              own clock  one cycle, no hold  one cycle, no hold
``scan_en``                                 none       held at 0           held at 1
==========================================  =========  ==================  ==================

Chain 0 begins with the ``ring_clk`` flip-flops, so ``scan_in[0]`` is timed to ``ring_clk`` and
every other scan input to ``core_clk``. Every chain ends on a ``core_clk`` flip-flop. Each reset is
bounded to one cycle of ``core_clk`` (673.4 ps in func, 5 ns in shift) and has no hold check,
because it only reaches the first stage of its synchronizer.

The constraints hold ``scan_en`` constant in each mode, so no path from it is timed and the models
carry no arc on it. Change ``scan_en`` only while both clocks are stopped, because its buffer tree
(11 levels, 519 ps at SS) reaches every scan flip-flop and clock gate without a timing check.

Read without the driving cell, as the models are written, the worst input misses hold against the
0 ps minimum budget by 8.3 ps at SS (``scan_in[6]``) and by 8.8 ps at FF (the stream input
``cflow_in_data[21]``), in both modes (hold reports of ``make views`` on the layout of run 018). In
the block's own timing the assumed driver covers this. Time the inputs at the top with the models'
hold checks and your real driver, not with the budget alone.

Hand-off views
--------------

``make views`` writes the views of the final layout in ``build/ofe/views/`` and then checks them
against each other, against the final DEF and against the Pin order document. Pass ``THREADS`` to
set the cores it uses. The released views come from the run that the README names, and none of them
is kept in the repository.

============================  ==============================================================
File                          Contents
============================  ==============================================================
``ofe.gds``                   layout with fill, the SRAM macros as empty cells
``ofe.lef``                   abstract, 362.88 x 181.44 um, supply pins on M9
``ofe_func_ss.lib``           functional timing model at SS (0.63 V, 100 C)
``ofe_func_ff.lib``           functional timing model at FF (0.77 V, 0 C)
``ofe_shift_ss.lib``          scan shift timing model at SS
``ofe_shift_ff.lib``          scan shift timing model at FF
``ofe.v``                     netlist without taps and fill
``ofe_ss.spef``               extracted parasitics for the SS models
``ofe_ff.spef``               extracted parasitics for the FF models
``func.sdc``, ``shift.sdc``   constraints of each mode, port budgets resolved to a register clock pin
``ofe_scan_chains.txt``       every chain's flip-flops in shift order, with segments and lockup latch
============================  ==============================================================

The check fails on a missing or empty view, a netlist that still holds fill or differs from the DEF
in its instances, a LEF pin whose shape, layer, side or direction differs from the DEF, a model whose
corner, pins or arcs are wrong or whose FF output is not faster than its SS one, a constraint file
without its clocks, a scan chain that differs from the DEF or the models, and a GDS whose top cell or
fill differs from the DEF.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner, because with both corners loaded
the fast model takes the slow corner's clock-to-output delays. The driving cells are dropped from the
constraints of that session, so that the driver at the top is not counted twice.

================================  ===================================================================
Pin                               Arcs and checks
================================  ===================================================================
``core_clk``, ``ring_clk``        clock pins with minimum pulse width, minimum period and the minimum
                                  and maximum clock tree path
data inputs                       setup and hold checks against the rising edge of the port's clock
``core_rst_n``, ``ring_rst_n``    setup check against the own clock, no hold check
outputs                           clock-to-output arcs from the rising edge, the late delays in one
                                  group and the early ones in a group with an ``sdf_cond``
``scan_en``,                      no arc
``pix_in_data[127:120]``
================================  ===================================================================

The stream ports, ``flow_out_*``, ``scan_in[15:1]`` and ``scan_out`` are timed to ``core_clk``, and
the ring ports and ``scan_in[0]`` to ``ring_clk``. Pixel-in bits 127:120 are unused, so nothing
inside the block loads them. The models contain no power or leakage data.

============================================  ==================  ==================
Figure (smallest slew and load)               SS                  FF
============================================  ==================  ==================
clock to stream output                        481 to 638 ps       284 to 378 ps
hold at the stream inputs                     228 to 337 ps       162 to 210 ps
setup at the stream inputs                    -251 to -73 ps      -158 to -53 ps
minimum period of ``core_clk``                670.4 ps            445.2 ps
minimum period of ``ring_clk``                1,016 ps            711 ps
============================================  ==================  ==================

These figures were read from the models that ``make views`` wrote for the layout of run 018
(commit d89df5b). Hold checks of about 230 to 340 ps at SS are normal here, because the data must
stay until the block's own tree has delivered the edge to the capturing register.

The shift models carry the same arcs and checks as the functional ones. The scan flip-flops' checks
in the cell library do not depend on ``scan_en``, so holding ``scan_en`` in a mode removes no check.
The modes differ in the constraints, which give the clock periods and the exceptions.

The kit's extraction rules hold one RC corner, so both SPEF files are the same extraction, and the SS
and FF models differ only in their cell libraries. The SRAM macros have a typical Liberty view only,
so the constraints derate their delays and their setup and hold requirements by 10 % at both
corners. Every figure that rests on the macros is
therefore an estimate, including the internal setup and hold slack at the SRAM pins and the power and
IR drop below.

Scan
----

The block has 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) of 3,819 or 3,820 flip-flops
each, 61,108 in all. Shift at 200 MHz on both clocks with ``scan_en`` at 1. Chain 0 begins with the
490 ``ring_clk`` flip-flops, followed by the lockup latch ``scan_lockup_latch`` (clocked by
``ring_clk``) and 3,329 ``core_clk`` flip-flops. The other chains are clocked by ``core_clk`` alone.

``scan_en`` is not timed in either mode, because the constraints hold it by case analysis. It
reaches the 61,259 SE pins of the scan flip-flops and clock gates through a tree of 4,411 buffers,
11 levels deep, whose insertion delay is 519 ps at SS, with at most 223 ps of transition at an SE
pin. Set it at least one shift period (5 ns) before the first shift edge, and keep it until one
period after the last.
The scan flip-flops have an inverting output only, so the bit held at each position is the shifted
bit or its inverse, and the chain description gives which for every position and for ``scan_out``.

Power
-----

The grid is derived in Floorplan and clocking. Its two top layers carry the supply over the whole
core, and the M9 straps are the block's supply pins.

=====  ==========  ==========  ========  ===================================================
Layer  Direction   Width (um)  Pitch     Pins
=====  ==========  ==========  ========  ===================================================
M8     horizontal  1.6         21.6 um   none
M9     vertical    1.6         21.6 um   17 VDD straps (x 6.56 to 352.16 um) and 17 VSS
                                         straps (x 3.36 to 348.96 um), each from y 2.151 to
                                         179.289 um
=====  ==========  ==========  ========  ===================================================

=======================================  ======================  ===========================
Figure (run)                             Value                   Limit
=======================================  ======================  ===========================
static IR drop, VDD (018)                1.67 %                  3 % per rail
static IR drop, VSS (018)                1.44 %                  3 % per rail
power on the workload, TT (018)          192.4 mW                160 mW (release 1.1 goal)
SLVT share of the routed cells (018)     18.0 %                  28 %
=======================================  ======================  ===========================

The IR drop is measured inside the block from its M9 pins, so the parent's own drop to those pins
comes on top of it. Keep the sum within your budget for the supply at the block. The sign-off takes
the SRAMs' power from the specification's figures (1.6 mW for each ``fakeram7_64x256`` and 1.1 mW
for each ``fakeram7_256x32``) rather than from a model, so the power and the IR drop are estimates.

Open items and known weaknesses
-------------------------------

- Release 1.1 (commit d89df5b) is not signed off. Its sign-off run 018 ended with ``SIGNOFF OPEN``
  because it misses the release's power goal (192.4 mW against 160 mW) and cell-area goal
  (32,542 um2 against 29,730 um2). Every other check passed. Release 1.0 (commit a5b614a, run 017)
  is signed off but carries the faults that release 1.1 mends.
- The netlist starts at 67.7 % of the free area in the outline, against the specification's 62 %.
- The block has 126,835 synthesized cells at two lanes, against the planned size of about 80,000.
- The views are not kept in the repository, so the sign-off's comparison of committed and rebuilt
  views does not apply.
- Both SPEF files come from one RC corner, so wire delays do not change between the SS and FF
  models.
- Every figure that rests on the SRAM macros is an estimate, because their Liberty is typical only.
- ``scan_en`` is not timed in either mode.
- The GDS holds the SRAM macros as empty cells, so the merge at the top must supply their layout.
- Against the 0 ps minimum budget, the worst inputs hold only with the assumed driver. Without it,
  ``scan_in[6]`` misses hold by 8.3 ps at SS and ``cflow_in_data[21]`` by 8.8 ps at FF.
- The abstract obstructs every layer over the whole outline, including the areas over its pins.
- The mutant check of run 018 leaves three survivors of 30 in the draw over all modules and three
  of 20 in control logic (94, 97 and 101). The bench guide gives the analysis of each, except
  for 94: the ``workload`` and ``reach`` runs catch it on a scratch copy of the RTL, and why it
  survives in the sign-off is not known.
- The floorplan stage takes the whole Pin order document as an input, so an edit anywhere in it
  reruns the floorplan and every stage after it.
