Run 010: register-file fill at REACH 14, rebuild and whole sign-off
===================================================================

The two-lane core bench was run at the reach settings above 8 with every case written again by the
reference model (``small@14``, ``offsets@14`` and so on). At ``REACH`` 14 every case failed its
register-file check, while the same cases passed at ``REACH`` 12 and 13 and with four lanes::

   tb_core_smoke: cycle 5848 fill pass 0 column 91 row 0 is 25f, expected 201
   ...
   tb_core_smoke: 480 fill pixels differ
   tb_core_smoke: FAIL

Cause
-----

With two lanes the fill slows to one column every two cycles from column ``62 - 2r`` on. At
``REACH`` 14 the 93 columns of a pass end 166 cycles after its commit, 10 cycles after the next
pass's commit. The next pass's first band read may start once the current pass is in its last group
of three columns, and a cycle without a column counted as free. In the cycle between the last column
of the second-to-last group and the first of the last, the read of the next pass's first words was
issued into the bank of the second-to-last group. Its last column then took window rows 0 to 7 from
the next pass. Flow-out did not change in the cases run, because no sample within the reach fell on
that column. A pixel at the strip's right edge whose flow lies 13 columns right of the pass's window
offset samples it within the reach, and its update would then differ from the model.

Tests and fix
-------------

The fill scheduler gained an assertion that every column takes the band words of its own group, and
the bench's ``reach`` run a flat-template frame at ``REACH`` 14. On the frozen RTL both fail::

   bench: run reach
   %Error: ofe_sequencer_fill.sv:451: Assertion failed in ofe_tb.dut.u_fill.unnamedblk16:
     fill: column 91 of pass parity 1 takes half 0 of another group's words
   bench: reach FAIL in 2.8 s

The fix takes a cycle between two slowed columns as the column before it, so the next pass's first
read waits for the last group. The core runs at ``REACH`` 14 (five cases, one with 30 % stalls), the
two-lane and four-lane core regressions and all twelve bench runs pass. Pass and strip cycles did not
change (133 and 2,368 at ``REACH`` 8, 156 and 2,623 at ``REACH`` 14, 128 and 2,315 for the
workload), and the latency figures are those of the pending list.

Rebuild
-------

The flow was run from synthesis on commit d915d18 with the outline unchanged (five minutes with six
threads). The own checks passed on it (floorplan, route, layout, clock report, equivalence in 47 s,
scan shift, four-state simulation, latency, hand-off views). The whole sign-off of commit 92104ec
then ran with ``-j 4`` and ``--record`` for 200 minutes, with up to 36 GB in swap, and ended in
SIGNOFF FAIL with 27 checks passing and the mutants failing.

=====================  ==========================  ==========================
Figure                 Run 009 (a2e5575)           Run 010 (92104ec)
=====================  ==========================  ==========================
synthesized cells      119,070                     119,672
placed cells           140,634                     144,712
setup, func, SS        +8.4 ps                     +8.8 ps
setup, shift, SS       +2,134 ps                   +2,140 ps
hold, func, FF         +1.6 ps                     +3.6 ps
SLVT share, routed     14.2 %                      20.3 %
wire length            1,045,710 um                1,085,200 um
power, workload, TT    177.4 mW                    180.2 mW
IR drop, VDD and VSS   1.69 %, 1.43 %              1.69 %, 1.45 %
coverage               99.9 %, 99.7 %              99.9 %, 99.6 %
mutants, all           26 of 30 (86.7 %)           25 of 30 (83.3 %)
mutants, control       15 of 20 (75 %)             16 of 20 (80 %)
verdict                SIGNOFF PASS                SIGNOFF FAIL
=====================  ==========================  ==========================

::

   FAIL  mutants      1 of 2 items passed, 6673 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivor 25 (all): rtl/ofe_sequencer_fill.sv:147: 'index >= 0' stuck at 0 in
     'record_valid[parity] && !present && index >= 0', in the logic of u_fill.gap_parity
   PASS  slack        36 of 36 items passed, 8371 s
   SIGNOFF FAIL ofe (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The four survivors of run 009 survived again, and the new one is in the fix. With ``gap_parity``
held at 0, a pass of odd row whose last group is group 31 compares against the last group of the
next pass. When that pass's last group is 30, the next pass's first read opens one group early, and
the fault returns, but only in passes where the window offset changes between those phases. No
bench frame had a sample within the reach on those columns, and the sign-off's mutants run on
netlists, where the fill scheduler's assertion is absent.

Run 011: a case for the survivor
--------------------------------

Case ``reach14`` of the reference model (``tests/gen_cases.py``) moves the background as case
``offsets`` does, so the window offset changes with the row, and moves the right 20 columns of
every 64 by 14 pixels more, so that pixels at each strip's right edge sample the last columns of
the register file within the reach. The ``reach`` run ends with it. In the core bench the survivor
and the first frozen RTL both give 10 wrong flow-out beats on it, and the fixed RTL none. In the
top-level bench::

   reach: ERROR flow mismatch in frame 1 (case reach14), beat 2206, level 0 strip 1 row 15
     columns 124 and 125: got u 410 v -30, u 396 v -14, expected u 411 v -30, u 396 v -14

A partial sign-off run of the bench, coverage and mutants on commit 062af5f, with its own output
folder and ``-j 8``, then passed in 19 minutes. The draws were the same as in run 010, and the gap
mutant was caught::

   PASS  bench        16 of 16 items passed, 88 s
   PASS  coverage     10 of 10 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 1126 s
   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The four survivors of run 009 remain. The bench change does not touch the layout, so the other 27
checks of run 010 stand for this commit, but no whole run has been made on it, and the block is not
signed off until one passes. Coverage leaves the fill scheduler's late-read path uncovered, as
before, and the new assertion's branch for it.
