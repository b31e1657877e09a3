Floorplan and clocking
======================

Bagamoyo-OFE is laid out as one flat ASAP7 block, ``ofe``, with sixteen SRAM macros. The outline is a
2:1 rectangle of 362.88 x 181.44 um. The stream switch meets the block on the long south edge, and
the register ring, scan, clocks and resets on the west edge. The wide SRAMs line the north edge
and the north-east corner, and the band SRAMs stand in the south centre. Signals route on M2 to
M7, and M8 and M9 carry only the supply grid, whose M9 straps are the block's supply pins.

This page gives the sizes, how each was derived, and what the layout scripts and the floorplan
check hold you to. The pin order is in the Pin order document.

Outline
-------

The outline is sized from the synthesis of the two-lane RTL. It counts the cells after the scan
swap, at a starting utilization of 62 % of the core area that the macros and their 2 um halos leave.
Taps are not counted as cells.

==========================================  ==================
Quantity                                    Value
==========================================  ==================
Synthesized cells                           119,081
Registers                                   54,595
Standard-cell area after the scan swap      27,132 um2
Macro area, eight of each SRAM              15,258 um2
Macros with their 2 um halos                19,687 um2
Core area needed, 27,132 / 0.62 + 19,687    63,448 um2
Core (rows), 358.56 x 177.12 um             63,508 um2
Die, with 2.16 um from core to die edge     362.88 x 181.44 um
Starting utilization                        61.9 %
==========================================  ==================

The core is a whole number of rows (656 rows of 0.27 um) and sites (6,640 sites of 0.054 um),
so the die is 2:1 exactly. The halos that reach past the core edge are counted whole here. Counted
only inside the rows, the starting utilization is 60.8 %, which ``make layout-check`` reports.
When the RTL changes before the outline is frozen, you run ``make floorplan`` and read the starting
utilization that ``make check`` reports. If it lies outside 60 to 64 %, you size the core again with
the formula in the table and change ``die_width`` and ``die_height`` in ``flow/settings.tcl``.

The outline was frozen with release 1.0 and is kept by release 1.1, whose wider lane datapath
synthesizes to 126,851 cells (61,108 registers). In the same core that netlist starts at 67.7 %
(66.5 % inside the rows). The miss is listed in ``signoff/pending`` as ``start_utilization``, so both
checks report it as a listed miss rather than a failure.

Macros
------

The macro script finds each SRAM by its master and the generate block that holds it, and
computes every position from the core edges, the macro sizes and the channel widths. The macros
are fixed before the rows are cut, and a 2 um halo around each one is kept free of rows.

===========  ================  =====  ==================================================  ============
Memory       Master            Count  Place                                               Orientation
===========  ================  =====  ==================================================  ============
tensor       fakeram7_64x256   4      north edge, pairs one and two from the west         MY, R0
template     fakeram7_64x256   2      north edge, third pair                              MY, R0
flow         fakeram7_64x256   2      north-east corner, stacked 4 um apart               R0
band         fakeram7_256x32   8      four pairs centred on the die, 18.9 um above core   MY, R0
===========  ================  =====  ==================================================  ============

The SRAM pins all lie on one edge (M4). In a pair the west macro is mirrored (MY) and the east
one is not (R0), so both pin edges face a common channel, and the flow SRAMs face west into the
core. The channel widths come from the registers and hold buffers that sit beside each pin edge.

=================  =======  ==================================================================
Channel            Width    Derivation
=================  =======  ==================================================================
north pair         24 um    two halos of 2 um, plus the 1,040 output and input registers of a
                            pair (380 um2) and about five hold buffers on each of its 528 inputs
                            (230 um2), over 46.8 um of height at 65 %
band pair          8 um     two halos of 2 um, plus the 148 registers of a pair (54 um2) and
                            their hold buffers (37 um2), over 42 um of height at 65 %
band pair gap      6 um     room for the fill path from the channels to the register file
=================  =======  ==================================================================

The three north pairs spread evenly between the west core edge and a 4 um gap west of the flow
SRAMs. The band SRAMs stand 18.9 um above the core edge, so the rows below them are wider than the
14 um under which a row beside a macro gets no tap, and the seed unit and sequencer fit there.

Placement of the units
----------------------

The units are placed by timing-driven global placement without regions. A trial that fenced the
register file into the die centre and the four lanes of an earlier build into a row across the middle band, as the
architecture sketches it, put the outer lanes 150 um from the file, and the read paths to them
missed by up to 444 ps where free placement met them. Free placement keeps each unit compact and
moves the register file's per-lane quad registers to their lanes. The table shows where it put
the units in the routed design of run 004 (centre of each unit's cells).

=============  ============  ====================================
Unit           Centre (um)   Place
=============  ============  ====================================
lane 0         126, 53       west half, beside the band SRAMs
lane 1         93, 91        west half, under the tensor SRAMs
register file  275, 27       south-east of the band SRAMs
tensor unit    184, 137      under the tensor and template SRAMs
loader         217, 79       centre
seed unit      335, 27       south-east corner
flow writer    321, 62       south of the flow SRAMs
ring node      215, 95       centre
=============  ============  ====================================

Power grid
----------

=====  ==========  ==========  ========  =================================
Layer  Direction   Width (um)  Pitch     Role
=====  ==========  ==========  ========  =================================
M1     rails       0.018       0.54 um   cell rows
M2     rails       0.018       0.54 um   cell rows, parallel to M1
M5     vertical    0.12        5.4 um    also crosses the SRAMs' M4 bars
M6     horizontal  0.288       5.4 um
M7     vertical    0.544       10.8 um
M8     horizontal  1.6         21.6 um
M9     vertical    1.6         21.6 um   supply pins of the block
=====  ==========  ==========  ========  =================================

Each pitch holds one VDD and one VSS strap. The via cuts between M6 and M7 stand 0.078 um
apart and those between M8 and M9 0.114 um apart, to keep the cut spacing rules.

The static drop is estimated from the placed trial. It drew 0.32 W at the typical corner with
ideal clocks, so with the clock tree about 0.45 W, or 0.64 A at 0.7 V, which is 8.1 uA per um2 of
core. Each layer carries the current of the area between the straps of the layer above, so the
drop on a layer is i r L^2 / 2 for the current i and resistance r per um of one strap and half
the distance L to the next layer's strap.

=====================  ==========
Segment                Drop (mV)
=====================  ==========
M1 and M2 rails        0.2
M5 straps              0.6
M6 straps              0.8
M7 straps              3.8
M8 straps              2.1
Vias, estimated        2
Total                  about 10
=====================  ==========

That is 1.4 % of the supply on each rail, against the specification's 3 %. The SRAMs' own 1.6 mW
and 1.1 mW add little, because each sits under at least three M7 and two M8 straps of each net.

Taps, rows and keep-outs
------------------------

Tap cells (``TAPCELL_ASAP7_75t_L``) are placed every 25 um in each row and at both ends of every
row piece, so no cell lies more than 30 um from a tap along its wells. The rows are cut 2 um
around each macro, which is also the placement keep-out.

Scan
----

After the floorplan, every ``DFFHQNx1`` to ``DFFHQNx3`` is replaced by the ``SDFHx1`` to ``SDFHx3``
of the same threshold voltage, under the same name, with SE on ``scan_en``. ``DFFHQx4`` is barred
in synthesis because it has no scan twin. The SDFH cells have only a QN output, so each chain
inverts at every flip-flop.

After the first global placement the flip-flops are stitched by location into 16 chains whose
lengths differ by at most one. The ``ring_clk`` flip-flops lead chain 0 and are followed by one
lockup latch (``DLLx1``, clocked by ``ring_clk``), which holds the shift path into ``core_clk`` for
half a cycle. The ``core_clk`` flip-flops are sorted from north to south into 16 bands, and each
band is walked as a snake of four strips, so every chain starts and ends at the west edge where its
scan ports are. Each synchronizer's first stage is stitched directly ahead of its second stage, so
no chain ends on a first stage. Each ``scan_out`` is driven by a buffer behind the chain's last
flip-flop.

Scan enable
-----------

``scan_en`` enters on the west edge and reaches 54,748 SE pins, those of the 54,597 scan
flip-flops (1.05 fF each at SS) and of the 151 clock gates (0.41 fF). The constraints hold it by
case analysis in both modes, low in functional mode and high in shift mode, so no path through
its tree is timed. In functional mode the tree only has to keep the SE pins low and take little
area. The tester switches it between shift and capture at the 5 ns shift period, so it must
settle at every SE pin within one shift cycle, and every pin of the tree must stay under the
library's 320 ps transition limit in both modes.

The placement stage builds the tree from the SE pins up before repair, and sets it dont_touch so
that repair cannot rebuild it as a chain. The loads are split at the median of the wider side of
their box until each group holds at most 16 pins and spans at most 100 um (half the perimeter of
its box). Each group gets one buffer at its centroid, moved out of any macro halo, and the buffers
are grouped the same way, level by level, until one is left. A trunk of repeaters at most 100 um
apart joins that buffer to the pin.

==============================  =====================================================
Quantity                        Derivation
==============================  =====================================================
leaf fanout, 16                 A ``BUFx4`` at SS gives 17 ps plus 1.43 ps per fF of
                                transition, so 16 SE pins (17 fF) and a few um of wire
                                keep a compact leaf under 50 ps.
levels for the load count, 4    The smallest d with 16^d of at least 54,748 (16^4 is
                                65,536), with ``BUFx4``, ``BUFx8`` and ``BUFx12f`` from
                                the SE pins up.
reach per net, 100 um           Wires are resistive (20 to 46 ohm per um on M2 to M5). In
                                run 012 a first tree whose top buffer beside the pin
                                drove 16 buffers over the whole die had a 414 um net and
                                1,182 ps of transition at its far end. 100 um is the
                                repeater spacing of a ``BUFx12f`` in the reach section.
levels for the die, 7           The reach adds five more levels of ``BUFx12f`` at
                                the top of the tree, and the trunk from the pin two
                                ``BUFx16f`` repeaters, so the tree is 11 deep.
shift period, 5 ns              The tree's insertion delay (520 ps at SS) and worst
                                transition (206 ps) take about a tenth of the shift
                                cycle, so the period does not limit the depth.
==============================  =====================================================

The figures in the table are those of run 012. The rebuild at the third RTL freeze has 54,739 SE
pins (54,588 scan flip-flops and 151 clock gates), and ``make scan-enable-report`` gives a tree of
4,414 buffers, 12 levels deep, with 575 ps of insertion delay and at most 213 ps of transition at
an SE pin at SS.

``make scan-enable-report`` gives the depth, the latest arrival and the worst transition at the
SE pins and inside the tree at SS in shift mode, the slack of each mode at both corners and the
hold buffer count.

Clocking
--------

===========  =============================  =================  ======================
Clock        Period                         Uncertainty        Registers        
===========  =============================  =================  ======================
core_clk     673.4 ps (func), 5 ns (shift)  20 ps setup, 8 ps  55,974 and 16 SRAMs
                                            hold
ring_clk     10 ns (func), 5 ns (shift)     300 ps setup,      490
                                            8 ps hold
===========  =============================  =================  ======================

The two clocks are asynchronous in functional mode, and every path between them is bounded to one
``core_clk`` cycle with its hold check dropped, as the constraints state. In shift mode the tester
drives both clocks in phase at 5 ns. Port budgets count from the mean arrival of each clock at its
registers.

The clocks enter on the west edge. The tree stage takes the SRAM clock pins off the clock nets
while the trees are built, so that the macros do not end up on a separate, earlier macro tree.
After the trees, each SRAM clock pin gets a buffer of its own beside the pin, fed from the tree
level above the leaf of the SRAM's output register. Hung directly on that leaf, the 25 fF pin and
its wire slowed the leaf by up to 110 ps at the fast corner, and every SRAM input then missed hold.
Clock wires are estimated on M5.

The scan chains are stitched by location after the first placement. Behind the trees they are
stitched again in the order of the tree, leaf by leaf and depth first, so that most links join two
sinks of one leaf. A link between leaves of different clock gates missed hold by their skew, and
the chains stitched by location alone took 14,000 of the 20,800 hold buffers. The chains keep
their balance (3,412 and 3,413 flip-flops), the ``ring_clk`` flip-flops and the lockup latch at the
head of chain 0, and each synchronizer's first stage ahead of its second.

The trees of the routed design (run 004) gave these results. Skew and latency at the port
registers and the SRAMs come from ``make clock-report`` on the extracted design.

=============================================  ==================  ==================
Result                                         core_clk            ring_clk
=============================================  ==================  ==================
sinks                                          54,105, 16 SRAMs    491
clock buffers                                  3,382               32
levels                                         up to 14            up to 5
latency at SS, all sinks                       380 to 435 ps       192 to 202 ps
skew at the port registers, SS and FF          14.5 ps, 11.3 ps    2.6 ps, 2.4 ps
SRAM clock latency at SS                       410 to 435 ps       -
hold buffers after the tree                    8,664               (included)
=============================================  ==================  ==================

Reach per cycle
---------------

The reach of a stage is how far its signal can travel on a buffered wire in the time that its
cycle leaves after the flip-flops, the clock and the stage's own logic. It is the event horizon of
"EVE: A CAD Tool Providing Placement and Pipelining Assistance for High-Speed FPGA Circuit Designs",
section "Event Horizon", applied to ASAP7 cells and wires, and a stage whose ends lie further apart
calls for a pipeline register in between.

The wire figure was measured at the slow corner (SS, 0.63 V, 100 C, late derate 1.05) with the
placement parasitics that the flow uses, on 400 um of wire between two flip-flops with evenly
spaced repeaters.

==========  ============  =====================
Repeater    Spacing (um)  Arrival at 400 um (ps)
==========  ============  =====================
BUFx4f      80            413
BUFx6f      67            380
BUFx12f     50            374
BUFx12f     67            367
BUFx12f     100           383
==========  ============  =====================

Each BUFx12f stage of 67 um took 42.9 ps, so a buffered wire costs 0.64 ps per um. The first
segment, driven by the flip-flop, costs 81 ps more than a repeater stage, and setup takes 23 ps.
The time left for wire and logic is therefore

    673.4 - 20 (uncertainty) - 23 (setup) - 81 (launch) - 11 (last segment) = 538 ps

so a bare wire between two flip-flops reaches 538 / 0.64 = 840 um, Manhattan. That is more than the
die's half perimeter of 559 um, so no path of the block needs a register for its wire alone. The
horizon closes on stages that carry logic. For a placed stage, its reach is the distance between
its ends plus its slack over 0.64 ps per um, and a stage whose ends must lie further apart than that
calls for a pipeline register in between.

The stages below are the ones that the architecture names, with the figures of the placed design
of the current RTL.

===============================  ==========  ==========  =========  ==========  ======================
Stage                            Logic (ps)  Distance    Slack      Reach (um)  Pipeline register
                                             (um)        (ps)
===============================  ==========  ==========  =========  ==========  ======================
register-file read to the quad   0           0           455        710         none
register (cycle 5)
quad register to the             518         12          26         53          none, but the quad
interpolation in the lane                                                       registers must stay
(cycle 6)                                                                       next to their lane
band SRAM to its output          macro       37          380        630         none
register (cycle 1)
band output register to the      304         173         196        480         none
fill buffer
fill buffer to the register      55          112         356        670         none
file
flow SRAM to its output          macro       100         350        645         none
register (cycle 1)
flow output register to the      420         55          110        225         none while the output
sample position (cycle 2)                                                       register may move
                                                                                towards the lanes
pixel-in valid to ready          161         187         80         310         none
pixel-in data to the loader      110         184         110        355         none
coarse-flow valid to ready       193         124         63         220         none
homography-in to the seed unit   183         98          103        260         none
flow writer to flow-out          69          157         123        350         none
flow-out ready to the flow       222         162         38         220         none, with 60 um to
writer                                                                          spare
===============================  ==========  ==========  =========  ==========  ======================

The flow SRAMs stand in the north-east corner and the lanes in the west half, up to 245 um apart,
so the flow word crosses most of the die in two cycles. That holds only because the SRAM output
registers are free to move towards the lanes. If they are fixed beside the macros, each lane needs
a flow-word register of its own, which costs one cycle of the 22-cycle update interval (the plan
uses about 11). The stream handshakes now have between 60 and 120 um of reach to spare. In the
first RTL, whose ready logic was deeper, the valid-to-ready stages reached only 135 to 185 um.

Run record
----------

The first synthesis of the complete RTL (184,318 cells) missed the cycle by 442 ps by the synthesis
estimate. Synthesized alone, with 60 ps at each port, every unit met 673.4 ps but
``ofe_sequencer_flow``, which missed by 269 ps, and in the block one more stage missed.

==========================  ===========  ================================================
Stage                       Miss (ps)    What it held
==========================  ===========  ================================================
flow-SRAM arbiter in        269 alone    a search over eight requests by slack, the
``ofe_sequencer_flow``                   lanes' write-data assembly and the 256-bit
                                         select into the SRAM input registers, all in
                                         one cycle, with the request bookkeeping of each
                                         lane (``old_pass``, ``warp_word``) behind it
``homog_in_ready`` in       95 in the    a compare of the row counter against the row
``ofe_seed``                block        count, driven to the port as logic
==========================  ===========  ================================================

Because one path missed by far, synthesis aimed the whole clock at what it could reach, and every
unit came out slow. A trial that left only these two stages out of the synthesis aim placed
within the aim, so the arbiter was split and the tensor and seed units were reduced. The current
RTL places with margin, although the synthesis estimate still names ``homog_in_ready`` as its
latest path.

============================================  ===========  ===========  ===========
Placed, slow corner, ideal clocks             First RTL    Trial        Current RTL
============================================  ===========  ===========  ===========
synthesized cells                             165,765      174,738      134,807
setup WNS                                     -363 ps      +7 ps        +17 ps
setup TNS                                     -697 ns      0            0
hold WNS at the fast corner, before the tree  -14 ps       -14 ps       -10 ps
utilization at placement                      64.4 %       66.1 %       63.8 %
SLVT share                                    8.8 %        21.0 %       19.0 %
============================================  ===========  ===========  ===========

The first two columns were placed in the outline of 390.96 x 195.48 um that the first RTL
needed, the third in the present one.

Checks
------

``make check`` runs the floorplan check on the placed design and fails on any item below that the
pending list does not name.

- The outline is 2:1 and every macro is fixed inside the core, without overlap, in the orientation
  and on the edge that this page gives.
- No cell lies in a macro's 2 um halo, and every instance is placed.
- The starting utilization is 62 % within 2 points, and the placed one stays under 80 %.
- SLVT cells are at most 28 % of the placed cells.
- The south and west pins follow the pin order, on M5 and M4, and no other signal pin exists.
- The supply pins are on M9 only, no signal wire uses M8 or M9, and the grid reaches both.
- All 16 chains run from ``scan_in`` to ``scan_out``, their lengths differ by at most two, chain 0
  begins with the ``ring_clk`` flip-flops and one lockup latch, no chain ends on a synchronizer's
  first stage, and every scan flip-flop is in exactly one chain.
