Run 018: release 1.1, rebuilt from synthesis, SIGNOFF OPEN on the power and area goals
=======================================================================================

Release 1.1 mends four faults of the released block. The lanes rounded every gradient-residual
product by 9 bits before the 5 x 5 sum, so products below 256 became zero and the iterations stopped
moving the flow at low contrast (``converge`` case: not one of 2,048 pixels changed). The unit and lane
clock gates took their enable from flip-flops without reset, so from a random start state the strip
loader, seed unit, flow writer and lanes were clocked one edge late and a ready could stay high past
the third reset edge. The ring node's copy of the status word was reloaded on every ``core_clk``
edge during a core reset while the ring node could still take it. The SRAM derate scaled the macros'
delays but not their 50 ps setup and hold checks.

The products now keep six fraction bits (s15 products, s20 sums, update shift ``E - 5``), which adds
6,144 line-buffer flip-flops. An ECO cannot place that much logic in the routed core, so the block
was rebuilt from synthesis in the outline of release 1.0, with the same macros and pin order. The
inverse-tensor multiply was split at bit 10, with its four products summed in the step stage: the
first synthesis with the old split at bit 9 put the lanes' multiply 142 ps short of the cycle in
synthesis's estimate. The placement scan stitch was also changed to even out the chains after the
synchronizer pairs are joined (3,818 to 3,821 flip-flops before, 3,819 and 3,820 after).

The command, on commit d89df5b::

   make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff/ofe THREADS=8

The sign-off started at 04:29 and ended with ``SIGNOFF OPEN`` after 11,946 s (3 hours 19 minutes).
Every own check that ``make signoff`` runs after it passed. Memory and swap together peaked at
88.7 GB (48.0 GB of memory and 40.6 GB of swap, 50 minutes into the run), within the 90 GB that
``make signoff`` states.

Report lines (``build/signoff/ofe``, four jobs)::

   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  placement    4 of 4 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 1684 s
   PASS  crossings    8 of 8 items passed, 2749 s
   PASS  coverage     10 of 10 items passed, 4389 s
   PASS  bench        16 of 16 items passed, 4696 s
   PASS  lvs          7 of 7 items passed, 5530 s
   PASS  slack        36 of 36 items passed, 6907 s
   PASS  rtl          7 of 7 items passed, 7506 s
           note: not a full proof: 1585 of 185865 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 7672 s
   PASS  gatesim      24 of 24 items passed, 8782 s
   PASS  drc          3 of 3 items passed, 9261 s
   PASS  mutants      2 of 2 items passed, 9633 s
   PASS  ir           2 of 2 items passed, 11312 s
   PASS  routing      6 of 6 items passed, 11946 s
   OPEN  goals        5 of 7 items passed, 0 s
           fail power_mw: 192.4 (at most 160)
           fail cell_area_um2: 32542 (at most 29730)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ofe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The two open goals are those of release 1.1 in the limits (power and cell area recovery). Both are
listed in ``signoff/pending`` with these figures. The run renewed ``runs/signoff.csv``, so its
``record`` check compared nothing.

=========================================  =================  =================
Figure                                     Run 017 (1.0)      Run 018 (1.1)
=========================================  =================  =================
synthesized cells (sign-off's count)       118,539            126,835
placed cells                               142,967            154,092
standard-cell area                         29,728 um2         32,542 um2
setup slack, func SS                       +15.1 ps           +11.8 ps
hold slack, func SS / TT / FF              +22.1 / +12.8 /    +22.1 / +10.8 /
                                           +3.9 ps            +1.5 ps
setup slack, shift SS                      +2,141.5 ps        +2,140.0 ps
workload power at TT (SRAMs)               177.3 mW (87.9)    192.4 mW (87.9)
static IR drop, VDD / VSS                  1.69 / 1.42 %      1.67 / 1.44 %
wire length                                1.037 m            1.095 m
mutants caught, all / control              90 / 85 %          90 / 85 %
lines / branches covered                   99.8 / 99.5 %      99.8 / 99.5 %
frame cycles per four lanes                11,155,946         11,155,946
starting utilization (``make check``)      61.9 %             67.7 %
=========================================  =================  =================

The hold slack at FF now rests on the SRAM checks scaled by 10 %. The tightest paths end at the
write data of the tensor SRAMs (+1.5 and +1.8 ps) and one at the strip loader (+4.3 ps). The flow's
own figure for the same layout is +4.2 ps. No violation was left, so no ECO round was run.

The tests that failed before the mend and pass now, each shown failing on the released RTL:

- ``make -f tests/bench.mk bench BENCH_RUNS=converge``: the mean level-0 distance to the true flow
  stayed 1.414 pixels; now 0.928 (at most 1.2 allowed). ``tests/test_model.py`` checks the same in
  the model (1.414 before; 1.217, 1.079, 0.987 and 0.928 now).
- ``make -f tests/bench.mk bench BENCH_RUNS=power_up``: 10 of 64 random start states left a ready
  high after the third reset edge; now 64 of 64 pass.
- ``python3 tests/unit/run_units.py ring``: the word that the ring node took after a core reset
  was the reset value (0) instead of the word loaded at the acknowledge; now it is that word.

In the sign-off's own list the converge case runs within ``offsets`` and the power-up window check
within ``resets``, because the sign-off accepts at most 12 runs. ``make fourstate`` now finds
``pix_in_ready`` and ``cflow_in_ready`` known from edge 3 in the final netlist too.

Not run: a ``--release`` run, which cannot pass while the goals are open, and the simulator bench
from random start states (``bench-sim``). The mutant survivors 94, 97 and 101 of the control draw and
0, 1 and 5 of the whole draw are discussed in the bench guide. Survivor 94 replaces 110 of run 017
and is again not understood.
