Bagamoyo-OFE specification
==========================

Bagamoyo-OFE computes dense optical flow between the previous and the current luma frame of the phone
camera ISP, with the gyro-seeded homography at the coarsest of four pyramid levels. It is one flat
ASAP7 block clocked at 1.485 GHz. The ports, streams and registers are in the interface page. This
page gives the processing order, every format and calculation, and the structure that implements them.
The reference model (``model/ofe_model.py``) follows this page bit for bit, and the RTL must match it
on every flow value.

Processing order
----------------

A frame is processed level by level, coarsest first, and each level in strips 64 pixels wide, west to
east (level and strip geometry are in the interface page). Strips are independent: no sum crosses a
strip boundary. The gradients read one template column on each side of the strip, and the warp
samples read the band, which reaches 32 columns beyond it.

Each strip runs four iterations of a Lucas-Kanade solver as a wavefront. The block has ``LANES``
solver lanes (4, or 2 for a smaller build). With four lanes, lane ``k`` runs iteration ``k + 1``. A
*pass* moves every lane west to east along one row: in pass ``R`` lane ``k`` works on row
``R - 3k``. It computes the gradient-residual products of that row from the row's iteration ``k``
flow, and completes the update of row ``R - 3k - 2``, two columns behind, whose 5 x 5 window has just
closed. A strip takes passes ``R = 0`` to ``Hn + 10``, and its last row is drained to flow-out
after pass ``Hn + 10`` without waiting for any input of the next strip. Lanes whose row lies outside the frame compute
nothing but still complete the updates that fall inside it. With two lanes, lane 0 serves iterations 1
and 3 and lane 1 serves 2 and 4 on alternate cycles, with the same rows in each pass, so results do not
depend on ``LANES``. Three, five and six lanes are not built: four iterations do not divide evenly among
three lanes, and a register file filled one column per cycle feeds at most four pixel-iterations a cycle.

Flow is stored in place, one value per pixel. Lane ``k`` reads row ``R - 3k`` one pass after lane
``k - 1`` wrote its iteration ``k`` values, and writes row ``R - 3k - 2`` after every lane that
still needs its iteration ``k`` values has read them, so every update is a Jacobi step: iteration
``k`` of every pixel uses only iteration ``k - 1`` values.

Window offset
~~~~~~~~~~~~~

The warp register file holds a 16-row, 32-column window of the band, placed for each pass at an
integer offset ``(dx, dy)`` shared by all lanes. For pass ``R`` of a strip:

#. Take the initial flow ``(u0, v0)`` (iteration 0) of strip column ``ws / 2`` and row
   ``min(R, Hn - 1)``.
#. ``dxr = rnd(u0, 5) - OX[n]`` and ``dyr = rnd(v0, 5) - OY[n]``.
#. ``dxc = clamp(dxr, r - 32, 31 - r)`` and ``dyc = clamp(dyr, -10, 11)``. A pass in which either
   was clamped adds one to ``OFFSET_COUNT``.
#. ``dx = dxc + OX[n]`` and ``dy = dyc + OY[n]``.

The clamp keeps every sample that the reach allows inside the band that pixel-in has delivered.

Reach
~~~~~

A sample of pixel ``(X, y)`` (level column ``X = x0 + x``) at iteration ``k`` uses its iteration
``k - 1`` flow ``(u, v)``: ``ix = (32 X + u) >> 5``, ``fx = (32 X + u) & 31``, and likewise
``iy``, ``fy`` from ``32 y + v`` (arithmetic shift, so ``ix`` rounds down). With ``(dx, dy)`` of
the pass in which the sample is taken (pass ``y + 3 (k - 1)``), the sample is within reach when
``-r <= ix - X - dx <= r`` and ``-2 <= iy - y - dy <= 2``. A sample beyond the reach gives zero
products, so that no correction is measured at a position other than the pixel's own flow, and adds
one to ``REACH_COUNT``. Such a pixel keeps its flow unless its neighbours correct it. The flow that
the block can track is therefore the offset's range plus the reach: ``u`` from ``32 (dx - r)`` to
just below ``32 (dx + r + 1)``, and ``v`` from ``32 (dy - 2)`` to just below ``32 (dy + 3)``, with
``dx`` and ``dy`` of the pass. Because one band origin serves a whole level, the flow across a row
may vary by about 25 rows and still be tracked in every strip: at level 0 of a 4K frame a roll of
about 0.38 degrees between frames. Beyond that the outer strips clamp and keep their upsampled flow.

Formats and arithmetic
----------------------

``rnd(v, s)`` divides by ``2^s`` and rounds to nearest with ties away from zero:
``sign(v) * ((|v| + 2^(s-1)) >> s)`` for ``s > 0``, and ``v * 2^-s`` for ``s <= 0``. ``sat_w``
clamps to the range of a ``w``-bit signed value. Every narrowing in the block is ``rnd`` followed by a
saturation, and every other step below is exact.

========================  ==============================================================
Quantity                  Format
========================  ==============================================================
Luma ``P`` (previous)     u10
Luma ``T`` (template)     u10
Flow ``u``, ``v``         s16, 5 fraction bits, pixels of the level
Gradients ``Ix``, ``Iy``  s11
Tensor products           ``gxx``, ``gyy`` u15, ``gxy`` s15
Tensor sums               ``Sxx``, ``Syy`` u19, ``Sxy`` s20
Lane products             ``px``, ``py`` s15
Lane sums                 ``bx``, ``by`` s20
Inverse tensor            three s18 mantissas and an s10 exponent, 64 bits a pixel
Reciprocal                input and output u24 with 23 fraction bits
========================  ==============================================================

Initial flow
~~~~~~~~~~~~

At level 3 the seed unit computes each pixel's initial flow from its row's coefficients (interface
page, homography-in). For level-3 column ``X`` (9 bits) of row ``y``:

#. ``Xh = hx0 + rnd(hx1 * X, 8)`` and ``Yh = hy0 + rnd(hy1 * X, 8)``, 20 fraction bits.
#. ``Wh = clamp(hw0 + hw1 * X, 2^27, 2^29 - 1)``, 28 fraction bits, so ``0.5 <= W < 2``.
#. If ``Wh >= 2^28``, ``m = rnd(Wh, 5)`` and ``e = 0``; otherwise ``m = rnd(Wh, 4)`` and ``e = 1``.
   ``m`` is then u24 with 23 fraction bits in ``[1, 2)``; a rounding to ``2^24`` saturates to
   ``2^24 - 1``.
#. ``q = recip(m)``, so ``1 / W = q * 2^(e - 23)``.
#. ``u0 = sat16(rnd(Xh * q, 38 - e) - 32 X)`` and ``v0 = sat16(rnd(Yh * q, 38 - e) - 32 y)``.

At levels 2 to 0 the strip loader doubles the coarser level's final flow:
``u0(X, y) = sat16(2 uc(X >> 1, y >> 1))``, and ``v0`` likewise.

Reciprocal
~~~~~~~~~~

``recip`` takes ``m`` in ``[1, 2)`` (u24, 23 fraction bits) and returns ``1 / m`` in the same
format. It serves the seed unit and the tensor unit.

#. Seed: ``i = m[22:13]`` and ``s = round(2^21 / (1024 + i + 0.5))``, held in a 1,024-entry table
   of 10-bit values ``s - 1024`` (``s`` lies in 1024 to 2047 and is ``1 / m`` with 11 fraction bits).
   The round here is to nearest with ties away from zero, on exact rationals.
#. Newton step: ``p = rnd(m * s, 11)`` (1 / m near 1, 23 fraction bits), ``t = 2^24 - p``, and
   ``recip(m) = min(rnd(s * t, 11), 2^23)``.

Gradients and tensor
~~~~~~~~~~~~~~~~~~~~

For level column ``X`` and row ``y`` of the template ``T``, with coordinates clamped to the frame
(which pixel-in does by sending edge pixels, including the column on each side of the strip):

- ``Ix = T(X + 1, y) - T(X - 1, y)``
- ``Iy = T(X, y + 1) - T(X, y - 1)``

The tensor unit forms ``gxx = rnd(Ix^2, 6)``, ``gxy = rnd(Ix Iy, 6)`` and ``gyy = rnd(Iy^2, 6)``,
and sums each over the 5 x 5 window centred on the pixel, counting only pixels inside the strip and the
frame. With ``a = Sxx + LAMBDA``, ``b = Sxy`` and ``d = Syy + LAMBDA``:

#. ``det = a d - b^2`` (at most 38 bits). Rounding each product separately can make it zero or
   negative when ``LAMBDA`` is below 26. Then the inverse tensor is zero (``i00 = i01 = i11 = 0``,
   ``E = 0``), so the pixel keeps its flow, and the steps below are skipped.
#. ``k = floor(log2 det)``; ``m = det << (23 - k)`` if ``k <= 23``, else
   ``min(rnd(det, k - 23), 2^24 - 1)``.
#. ``q = recip(m)``, so ``1 / det = q * 2^(-23 - k)``.
#. ``L`` is the bit length of ``max(a, d)`` (at least 1).
#. ``i00 = sat18(rnd(d q, L + 6))``, ``i01 = sat18(rnd(-b q, L + 6))``,
   ``i11 = sat18(rnd(a q, L + 6))``.
#. ``E = k + 17 - L``. The inverse tensor is ``[[i00, i01], [i01, i11]] * 2^-E``.

The tensor word of a pixel is ``{E[9:0], i11, i01, i00}`` (``i00`` in bits 17:0).

Lane
~~~~

For pixel ``(X, y)`` at iteration ``k``, with the sample positions of the reach section and ``P`` the
previous frame at clamped coordinates:

#. ``top = P(ix, iy) (32 - fx) + P(ix + 1, iy) fx``, and ``bot`` likewise on row ``iy + 1``.
#. ``w = rnd(top (32 - fy) + bot fy, 10)`` (u10).
#. ``e = w - T(x, y)`` (s11).
#. ``px = sat15(rnd(Ix e, 6))`` and ``py = sat15(rnd(Iy e, 6))``, both 0 when the sample is beyond
   the reach.
#. ``bx`` and ``by`` sum ``px`` and ``py`` over the 5 x 5 window centred on the pixel, counting
   only pixels inside the strip and the frame.
#. With the pixel's inverse tensor: ``cu = i00 bx + i01 by`` and ``cv = i01 bx + i11 by``.
#. ``u' = sat16(u + rnd(-cu, E - 5))`` and ``v' = sat16(v + rnd(-cv, E - 5))``. An update in which
   either saturates adds one to ``SAT_COUNT``.

The gradients are central differences, twice the pixel gradient ``g``. The tensor sums are
``(2g)^2`` scaled by ``2^-6`` and the lane sums ``2g e`` scaled by ``2^-6`` too, so the full
Gauss-Newton step ``-A^-1 b`` in pixels with 5 fraction bits would be ``-2^6`` times the stored
inverse times ``(bx, by)``. The block takes half of it, with the shift ``E - 5`` (a right shift of up
to 48 or a left shift of up to 7), to damp the update, because all pixels of an iteration move at
once from neighbours' old flows. ``LAMBDA`` is in units of the stored sums.

The final flow of a level is its iteration 4 value.

Take a 128 x 16 frame with ``LAMBDA`` 64, ``REACH`` 4 and band origins 0, whose previous frame is
``P(x, y) = round(512 + 80 sin(0.1 x + 1) + 80 sin(0.08 y + 2))`` and whose current frame is the same
function at ``(x + 1.5, y - 1)``. Start level 0 from a coarser flow of ``(40, -32)`` at every pixel,
so that it starts at ``(2.5, -2)`` pixels, 1.41 pixels from the true motion. The mean distance of the level-0 flow to the true motion is
then 1.22, 1.08, 0.99 and 0.93 pixels after the four iterations. The bench's ``converge`` run
requires at most 1.2 pixels.

Throughput and latency
----------------------

A pass takes ``P = max(65 + 2r, 66)`` cycles with four lanes, and at ``r = 0`` up to 67 when the
tensor unit's row is a cycle late. The register file is filled with columns ``-r`` to ``64 + r`` of
the pass's window, one per cycle, and the lanes take 64 pixels and two columns of update drain. The reach ``r`` is the ``REACH`` register, with 15 taken as 14: a pixel needs
``2r + 2`` columns at once, and the 32-column file, written one column per cycle and read one cycle after
the write, can hold them for a read only up to ``r = 14``.
With two lanes a pass has 128 pixel slots, two for each column, and four drain slots for the last
two columns. ``P`` is 128 up to ``r = 7``, 135 at ``r = 8``, 149 at ``r = 12`` and ``100 + 4r`` at
the other values above 7. A pass that follows the one before at 128 cycles takes over its drain
slots, and the lanes then complete columns 62 and 63 of the pass before in its first slots. A pass
never follows at 129 to 134 cycles or at 147 or 148: the drain slots would be cut short, or the last
flow writes of the pass before would take the slots of the first flow reads. Each iteration's reads
and writes keep their own phase across passes of any length, odd ones included. A 4K frame has 172,260 rows in its strips (one pass each)
and 113 strips, so with ``S`` the cycles that a strip takes beyond ``Hn P`` (preload, the eleven
passes of wavefront fill and drain, and the last drain) the frame takes ``172,260 P + 113 S``
cycles. Scaled to four lanes, ``(172,260 P + 113 S) LANES / 4`` must not exceed 12,375,000 (one
4K120 frame at 1.485 GHz), so the two-lane build sustains 4K60. At ``r = 2`` this allows ``S`` up to
4,300 cycles. At ``r = 3`` it allows 1,279, less than the eleven extra passes and the preload take,
so ``r`` must be 2 or less at 4K120.
The bench's workload measures ``P`` (``pass_cycles``, every stall counted) and ``S``
(``strip_cycles``) at ``r = 2``.

Two intervals are bounded, per flow word of 8 pixels:

- from the read that supplies a pixel's old flow for its update to the write of the updated word:
  at most 22 cycles;
- from the warp read of the newest flow word in a window to the write of the window centre's word:
  at most 28 cycles with four lanes and 36 with two, which the wavefront covers with a pass of margin.

RTL assertions check both on every write, and the core bench measures both at every ``REACH``
value that ``make latency`` lists. Every pass writes its last word itself, at the same point of its
own schedule whatever the pass length, so the intervals do not grow with ``r``.

Structure
---------

==========================  =====================  ================================================  ==========
Unit                        Module                 Work                                              Clock gate
==========================  =====================  ================================================  ==========
sequencer                   ``ofe_sequencer``      levels, strips, passes, offsets, SRAM slots       no
seed unit                   ``ofe_seed``           homography, one reciprocal per pixel              yes
reciprocal                  ``ofe_recip``          table seed and one Newton step                    -
strip loader                ``ofe_loader``         band and template rows, flow upsampling           yes
tensor unit                 ``ofe_tensor``         gradients, 5 x 5 sums, regularized inverse        yes
warp register file          ``ofe_warp_rf``        16 x 32 x 10-bit window, 16 read ports            yes
solver lane                 ``ofe_lane``           warp, residual, products, sums, update            one each
flow writer                 ``ofe_flow_writer``    final rows to flow-out                            yes
ring node                   ``ofe_ring``           register ring, bank, crossings to the core        no
wrappers                    ``ofe_sram_256x32``,   macros, ICGx1 with SE on ``scan_en``,             -
                            ``ofe_sram_64x256``,   two-stage synchronizer
                            ``ofe_clock_gate``,
                            ``ofe_sync``
==========================  =====================  ================================================  ==========

Memories
~~~~~~~~

=========  ================  =====  ==============================================  ===========  =====================
Memory     Macro             Count  Content                                         Word         Row ``j`` goes to
=========  ================  =====  ==============================================  ===========  =====================
band       fakeram7_256x32   8      40 band rows, 128 pixels each                   3 pixels     macro ``j mod 8``
template   fakeram7_64x256   2      ``T``, ``Ix``, ``Iy`` of 16 rows                8 pixels     macro ``y mod 2``
tensor     fakeram7_64x256   4      inverse tensors of 16 rows                      4 pixels     macro ``y mod 4``
flow       fakeram7_64x256   2      ``u``, ``v`` of the 16 rows in flight           8 pixels     macro ``y mod 2``
=========  ================  =====  ==============================================  ===========  =====================

Neither macro has a write mask, so a word is always written whole. Both read one cycle after the
address, and their output is registered beside the macro. The register-file fill reads two rows from
every band SRAM for each three columns, which leaves a third of the slots for band writes, and a band
row's 43 writes are spread over up to three passes. Pixel-in is paced by ready.

Warp register file
~~~~~~~~~~~~~~~~~~

The file holds window columns in a ring of 32 (column ``c`` at ``c mod 32``) and 16 rows, banked by
row and column parity. It is written one whole column per cycle and has 16 read ports, one 2 x 2 quad
per lane. A column written on one edge is readable on every port at the next. The read paths carry no
timing exception.

Lane pipeline
~~~~~~~~~~~~~

=====  ================================================================
Cycle  Stage
=====  ================================================================
0-1    flow SRAM read, output register beside the macro
2      sample position, integer and fraction split, reach check
3-5    register-file read: bank decode, two mux stages, quad register
6-7    bilinear weights, two interpolation steps, rounding
8      residual against the template value
9-10   products with ``Ix`` and ``Iy``, narrowed to 15 bits
11-12  vertical and horizontal 5 x 5 sums from the lane's line buffers
13-15  inverse-tensor multiply (tensor read issued at 12)
16     update: old flow (read issued at 14) plus the step, rounded and saturated
17     flow SRAM write
=====  ================================================================

Each lane keeps four rows of products (64 pixels, 30 bits) for every iteration it serves, in shift
registers: 30,720 flip-flops at either lane count. In the four-lane build lanes 2 and 3 take their
SRAM slots two cycles after lanes 0 and 1, and their pipelines run two cycles later. Only control and valid flip-flops are reset. Line
buffers, the register file and datapath registers are not, because a synchronous reset costs a gate at
every D input on ASAP7.

Size
~~~~

The block is built with two lanes (``LANES = 2``). The planned size of about 80,000 cells does not
hold for this structure, and this page corrects it. Synthesis of the RTL gives 126,851 cells with two
lanes and 144,533 with four (61,108 and 63,535 registers). Most of it is registers that the function
needs: the product line buffers (30,720 flip-flops), the 5,120 flip-flops of the register file, and
the pipelines of the tensor unit and the lanes, all of them scan flip-flops. Two lanes is the count
nearest the planned size. After the clock trees, hold repair and fill the routed block holds about
154,000 cells.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at the revision that fixed the two-lane phase of odd passes. The outline is
fixed with it: the die is 362.88 x 181.44 um and the core 358.56 x 177.12 um (656 rows), sized for
62 % of the area that the macros and their 2 um halos leave (the Floorplan and clocking page derives
it). From the freeze on, coverage of the RTL by the bench runs in CI.

After that freeze the two-lane core bench at ``REACH`` 14 showed register-file columns filled with
band words of the next pass, and the fill scheduler was corrected. No view had been handed off from
the first freeze, and the flow rebuilds the block from the RTL in about five minutes with the same
outline, so the fix was taken into a full rebuild rather than an ECO.

With two lanes the iteration latency then still missed the 22-cycle limit from ``REACH`` 8 on. The
drain slots of the Throughput and latency section close it at every ``REACH``. They were taken into
a full rebuild with the same outline, for the same reasons, together with four findings of an RTL
review (defined reads at array ends, the lanes' row mask declared from bit 0, assertions held off
until their reset has acted, and the fill scheduler's late-read bypass built for four lanes only) and
the planned ``scan_en`` tree. The RTL was frozen again at that change, and release 1.0 was handed off
from it.

Release 1.1 widens the lane products to 15 bits (Lane section), opens the unit and lane clock gates
while the synchronized reset is high, and holds the status word through a core reset. The wider
products add 6,144 line-buffer flip-flops and wider sums, more than an ECO can place in the routed
core, so release 1.1 is a full rebuild with the same outline, macro placement and pin order, and its
abstract keeps the outline and pins of release 1.0. A later change to the RTL is made as an ECO on
the routed database where it fits in the placed core.

The block is flat, so its timing needs no flat analysis across a hierarchy.

Clocks and modes
----------------

===========  ==========================  ================  ====================================
Clock        Period                      Domain            Note
===========  ==========================  ================  ====================================
core_clk     673.4 ps (func), 5 ns       all but the ring  1.25 times the 1,188 MHz video timing
             (shift)
ring_clk     10 ns (func), 5 ns (shift)  ring node, bank   asynchronous to core_clk
===========  ==========================  ================  ====================================

Registers cross from ``ring_clk`` to ``core_clk`` by a request and acknowledge handshake through
``ofe_sync``, with the data held stable, and status crosses back the same way. The modes are ``func``
and ``shift``. Scan uses 16 chains stitched by placement; the ``ring_clk`` flip-flops lead one chain,
followed by a lockup latch. ``scan_en`` drives every clock gate's SE pin and is held at 0 in
``func``. The block is flat, so no timing across a hierarchy is needed.
