Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the
requirements and the plan. The specification that followed was reviewed again in the same way, and
four further cases raised against the plan were worked through it. Each row gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named
as the bench names them (``test=NAME``).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With 8-pixel flow words and no write mask, a window centre at word position 0 waits 27 cycles (28 with two lanes on one macro) from its newest pixel's warp read to its write.
     - high
     - The 22 cycles are counted per word from the read that supplies the old flow to the write of the updated word. The warp-read-to-centre interval is stated separately.
     - RTL assertions on both intervals, in every bench run
   * - 2
     - A synchronous reset on every flip-flop and the 36,300 flip-flops of the plan's stores give 113,000 to 117,000 cells, over the 110,000 that sign-off fits.
     - high
     - Only control and valid flip-flops are reset.
     - First synthesis, counted by unit (runs/)
   * - 3
     - The band between the north SRAM row and the band SRAMs (about 17,500 um2) cannot hold the line buffers, the register file and the lanes.
     - high
     - Outline and regions drawn from the trial synthesis areas and measured hold buffers.
     - Placed run: utilization, congestion map and layout picture (runs/)
   * - 4
     - One offset per pass with ``r <= 3`` cannot follow a motion boundary; clamped samples corrupt every iteration.
     - high
     - Offset per pass from the initial flow, band origin per level, zero products for a sample beyond the reach, counters, trackable flow stated. No fix gives full reach at 4K120.
     - ``test=boundary``
   * - 5
     - The pass offset is unbounded: a 13-row tilt reads rows still being written.
     - high
     - Offset clamped to the band (``dyc`` -10 to 11, ``dxc`` r-32 to 31-r) and counted; samples outside the frame read edge pixels.
     - ``test=clamp``
   * - 6
     - After ``core_rst_n`` alone the core runs with reset values while ring reads return written ones; ring writes during the copy can be lost.
     - high
     - Copy from a snapshot after every core reset and at each frame start; snapshot on the ``START`` edge.
     - ``test=core_reset``, ``test=ring``
   * - 7
     - Rows R-12 and R+1 fall in different flow macros; a 13-slot ring puts three lanes on one macro.
     - medium
     - Rows at slot ``y mod 16``, macro ``y mod 2``, 7 accesses in 8 cycles per macro, two spare rows for back-pressure.
     - ``test=stalls`` (flow-out held low in mid-strip)
   * - 8
     - With an offset not aligned to 3-pixel words a pass leaves 21 free band slots, 42 over two passes against 43 writes.
     - medium
     - Band writes spread over up to three passes, pixel-in paced by ready, band rows fetched four passes ahead.
     - ``test=offsets``; ``pass_cycles`` in ``test=workload``
   * - 9
     - 172,260 passes at P = 69 and the strip overhead take about 12.0 million cycles, not 11.0 million.
     - medium
     - No fix with a one-column fill. The frame goal bounds the frame at 12,375,000 cycles.
     - ``test=workload`` figures against the frame goal
   * - 10
     - With two lanes each lane needs product rows for two iterations and P grows with r. Three, five and six lanes are not built.
     - medium
     - Line buffers per iteration served, P formula corrected. Only 2 and 4 lanes are built.
     - Not yet run: the two-lane build is listed as open
   * - 11
     - The locked size (160,000) is twice the estimate, so it cannot catch an overrun of the 110,000-cell capacity.
     - medium
     - No change: the size bar is a ceiling.
     - First synthesis count (runs/)

Cases raised against the plan
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A sample clamped to the reach still updates the flow, so correct upsampled flow on either side of a motion boundary runs away.
     - high
     - Products of a sample beyond the reach are zero, in the lanes and the model.
     - ``test=boundary``, ``test=clamp``
   * - A2
     - Level 3 has several strips, but firmware sends each row's homography once a frame.
     - high
     - Homography-in carries the rows once per level-3 strip, in strip order.
     - ``test=edges`` (two level-3 strips)
   * - A3
     - A band fixed around zero motion leaves level 0 unable to search a 20-row tilt or a 40-pixel pan.
     - medium
     - Band origin per level (``BAND_ORIGIN_n``); pixel-in delivers the band around it.
     - ``test=clamp`` (non-zero origins), ``test=ring`` (case small2)
   * - A4
     - A register write just after ``START`` may or may not reach the frame, by clock phase.
     - medium
     - Snapshot on the ``ring_clk`` edge that writes ``START``; later writes apply to the next frame.
     - ``test=ring``

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset in mid-frame with a start pending restarts at once while the senders still hold the old frame's beats, so every pair boundary shifts.
     - high
     - A core reset cancels a pending start, and the stream channels are reset with ``core_rst_n``.
     - ``test=core_reset``
   * - S2
     - A ramp with ``Ix = 8``, ``Iy = 4`` and ``LAMBDA`` 1 gives a negative determinant; clamping it to 1 gives a 200-pixel step.
     - medium
     - A determinant of zero or below gives a zero inverse, so the pixel keeps its flow.
     - ``test=clamp`` (``LAMBDA`` 1)
   * - S3
     - Central differences are twice the gradient, so the update applies half of ``-A^-1 b``.
     - medium
     - No change to the step: the half step is kept and stated, because the full step overshoots on the test frames (level-0 distance to the true flow 3.08 against 1.02 pixels in the case small that tests/gen_cases.py writes).
     - Model self-check on a translated texture; model figures per case
   * - S4
     - A packet cut short after byte 2 has already left with its response bit set.
     - medium
     - Bytes pass through in four cycles, so a packet is whole before its first byte leaves.
     - ``test=ring``
   * - S5
     - ``STATUS`` read just after ``START`` shows idle and no start pending before busy arrives.
     - medium
     - Start pending stays set until the core reports that it has taken the frame.
     - ``test=ring``
   * - S6
     - With two lanes the warp-read-to-centre interval is 35 to 36 cycles.
     - medium
     - The bound is 28 cycles with four lanes and 36 with two.
     - RTL assertion
   * - S7
     - Mapping column ``c`` to slot ``c mod 32`` makes the next pass overwrite columns that the last pixels still read.
     - medium
     - Slots follow a fill counter that runs across passes.
     - Lane and register-file unit tests
   * - S8
     - A roll of more than about 0.38 degrees between frames cannot be tracked in the outer strips at level 0.
     - medium
     - No fix in this block: one origin serves a level. The limit is stated.
     - Stated with the trackable flow
   * - S9
     - The eleven wavefront passes per strip are not in the 172,260; at ``r = 3`` the strip budget (1,279 cycles) is below what a strip needs.
     - low
     - ``strip_cycles`` is the strip's total less ``Hn P``; ``r`` is 2 or less at 4K120.
     - ``test=workload`` figures
   * - S10
     - The nominal flow SRAM issue cycles collide.
     - low
     - A slot table per macro in the RTL, checked by assertions.
     - RTL assertions
   * - S11
     - Port flip-flops reset synchronously, so ready stays high for two edges after the pin falls.
     - low
     - The interface states the third edge after the pin falls.
     - ``test=core_reset``
   * - S12
     - Gradients clamped at strip edges halve ``Ix`` every 64 columns.
     - low
     - The template row carries a column on each side; only the frame edge clamps.
     - Every run (bit-exact with the model)
   * - S13
     - The counters of back-to-back frames are cleared before they can be read; the last rows of a strip could wait for the next strip's input and deadlock across levels.
     - low
     - The counters show the last completed frame. The last rows drain without next-strip input.
     - ``test=ring`` ``test=workload``

The reach register is limited to 14: a pixel needs ``2r + 2`` columns at once, and a column read one
cycle after it is written leaves no room for ``r = 15`` in a 32-column file. The lanes take 66 slots
a pass (64 pixels and two columns of update drain), so a pass takes at least 66 cycles at ``r = 0``.

Review of the two-lane drain change
-----------------------------------

With two lanes the specification's 22-cycle limit was missed from ``REACH`` 8 on, because the last
flow word of a pass was written in the next pass. The change gives every pass four drain slots and
forbids some pass distances. Its plan was read against the specification and the RTL by a reviewer
with no part in it before the change was taken into the design. Every case below was then run in the
core bench (``tests/unit/core``) with two lanes, and the four-lane build was run on the same list.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The slot counter and its compares stay 7 bits wide, so slot 131 reads as 3 and every pass ends after four slots.
     - high
     - The counter and every compare against the last slot and the mini pass are 8 bits wide.
     - ``small`` and ``small@8``, every value checked
   * - 2
     - A pass that follows at 129 to 131 cycles cuts the drain slots short. At 130 to 134 and at 147 or 148 the last flow writes of the pass before take slots that the first reads of the new pass need.
     - high
     - The sequencer's gap check forbids those distances, and an RTL assertion checks every commit. With the check removed from a copy of the RTL, ``small+60`` stops on that assertion at 131 cycles, and with the assertion removed as well on ``flow: warp read missed``.
     - ``small+60``, ``small+90``, ``small@8+90`` and ``small@12+80:20``, which hold the gap check low at random and print every distance seen (128, 135 to 146 and 149 to 984)
   * - 3
     - The top-level bench's pass limit allows 133 cycles at ``REACH`` 8 and 148 at 12, so the reach run fails on the new lengths.
     - medium
     - The limit follows the specification's ``P`` (135 and 149).
     - ``test=reach``
   * - 4
     - The word-7 write of the next pass's first slots stays beside the pass's own write, so word 7 is written twice.
     - high
     - The write in the next pass is removed, and rows are counted from the pass's own last write.
     - The flow scheduler's assertion that no two writes meet on a macro, in every run
   * - 5
     - The lane's flag for a pass that ran its own drain slots starts unknown after reset.
     - medium
     - The flag is reset and cleared at each pass start.
     - Four-state simulation of the RTL
   * - 6
     - The new assertion on pass distances fires with four lanes, where stalls make any distance legal.
     - medium
     - The assertion holds only in the two-lane build.
     - ``small:50`` and ``workload:30`` with four lanes
   * - 7
     - Commits that readiness held onto a forbidden distance now wait up to six cycles more, which could lengthen strips at ``REACH`` 2.
     - low
     - None needed. Without stalls at ``REACH`` 2 every pass follows at 128 cycles, and ``strip_cycles`` of ``workload`` stays 2,315.
     - ``workload`` and ``small`` (``REACH`` 2), with the distance histogram
   * - 8
     - ``make latency`` skips ``REACH`` 12 and 13, where the two-lane pass takes 149 and 152 cycles.
     - low
     - Both are in its list.
     - ``make latency``


Findings in the RTL
-------------------

These cases were found in the RTL of the second freeze, after the layout had been built from it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three reads can pass the end of an array: ``cursor_busy`` and ``cursor_word`` in the band loader at cursor 3, and the 10-bit slice of the band word in the fill scheduler at position 3. Simulation gives x there and synthesis any value, so the equivalence proof had to take those values as don't-care.
     - medium
     - Each read is spelled out for the values that occur (cursors 0 to 2, positions 0 to 2), with 0 for cursor 3 and the last slice for position 3. Neither value is reachable after reset.
     - The equivalence proof with every x of the reference free, which refuses a read that can pass the end
   * - R2
     - The lane's row mask is declared ``[4:1]``. The RTL reader names its bits from 0 and the netlist from 1, so sign-off's register matching pairs each bit with its neighbour and needed an exception.
     - low
     - The mask is declared ``[3:0]``, with bit ``n`` for window row ``n + 1``, and the exception is removed.
     - Lane unit tests, core bench at both lane counts
   * - R3
     - The RTL assertions fire at the first edges from an unknown or random start state, before the reset synchronizer acts.
     - low
     - The checks of the ring, seed, tensor, lanes, fill scheduler and table start once the synchronized reset of their clock domain has been high, and are off while that reset is high or unknown. The flow scheduler's and the sequencer's checks have the same guard.
     - Random-start runs of the top-level bench in the simulator, unit benches from random starts, and a misaligned strip start that still fires the seed unit's check
   * - R4
     - The fill scheduler's late-read bypass, which feeds a column from the macro output, is built into the two-lane block although no read is late there.
     - low
     - The bypass is generated for four lanes only. With two lanes every column takes its words from a bank, which the assertion that each column takes its own group's words checks.
     - Core bench with two lanes (``small@14``, ``reach14``), ``test=reach``
