Run 007: the whole sign-off run
================================

The flow of commit ad4a8aa was rebuilt from a clean checkout on a new machine in 10 minutes and
gave the same layout as runs 005 and 006 (setup +0.6 ps at the router's reading, 0 unrouted nets,
0 router DRC violations). The sign-off command, version 1.6d, then judged it in one whole run with
``-j 4`` and ``--record``. The run took 150 minutes and ended in SIGNOFF OPEN: 27 checks passed, the
mutant check is open on its pending row, and six checks had nothing to judge.

Memory
------

Earlier whole runs were stopped by the kernel, because the ``rtl`` check alone holds about 40 GB
of the machine's 47 GB while the other checks run beside it. For this run the machine was given a
48 GB swap file. Memory in use peaked at 48.2 GB with 24.8 GB swapped out (72.8 GB together,
sampled once a minute), and no check was stopped. Without swap, the whole run does not fit this
machine at this size.

Results
-------

===========  ======  =============================================================================
Check        Result  Figures
===========  ======  =============================================================================
lock         pass    the locked limits unchanged and included
design       pass    14 of 14 items, 12 bench runs
bench        pass    12 of 12 runs, BENCH PASS
coverage     pass    99.9 % of lines, 99.7 % of branches, every exclusion matches
mutants      open    25 of 30 caught (83.3 %, 85 % needed); control draw 16 of 20 (80 %, 70 %)
gatesim      pass    all 12 runs on the synthesized and the final netlist, each from three random
                     start states and from all ones
rtl          pass    7 of 7 items; 1,299 registers and 64 SRAM inputs rest on 64 random runs
equiv        pass    54,597 registers and 77 outputs proved equal to the synthesized netlist,
                     with ``scan_en`` at 0
size         pass    118,729 logic cells (synthesized 119,070)
structure    pass    the lockup latch and pixel-in bits 127:120 listed
crossings    pass    8 of 8 items, 542 crossings
timing       pass    setup +8.4 ps (func, SS), +2,134 ps (shift, SS); hold +1.6 ps (FF),
                     +9.0 ps (TT), +20.4 ps (SS); clock latency 398 ps, skew 32.8 ps, port skew
                     14.2 ps, clock slew 30.1 ps; 14 exceptions, every one with a reason and a path
placement    pass    140,634 placed cells, utilization 71.1 % of the core
grid         pass    both supplies fed and connected
macros       pass    16 macros inside the die, on grid, without overlap
routing      pass    0 violations, 0 opens, 0 shorts, 1,045,710 um of wire on M2 to M7
drc          pass    258 rules on 141 of 703 windows; 105,529 markers in 15 rules that stock
                     blocks break too are not judged
lvs          pass    0 shorts, 0 of 147,690 nets open; metal traced to the cells' pins
power        pass    177.4 mW on the workload at TT (SRAMs 87.9 mW, clock 22.3 mW)
ir           pass    1.69 % on VDD, 1.43 % on VSS (at most 3 %)
goals        pass    1.116e7 frame cycles per four lanes (at most 1.2375e7)
===========  ======  =============================================================================

Not applicable: antenna (the kit has no antenna rules), frozen (no ECO freeze is declared), rebuilt,
levels (no hardened partition), faults (no fault list) and record. The figures of the run are in
``runs/signoff.csv``, which the command wrote.

Report lines
------------

From ``build/signoff/ofe``::

   PASS  gatesim      24 of 24 items passed, 4743 s
   PASS  rtl          7 of 7 items passed, 3992 s
   PASS  slack        36 of 36 items passed, 5565 s
   PASS  drc          3 of 3 items passed, 5865 s
   OPEN  mutants      1 of 2 items passed, 6376 s
   PASS  routing      6 of 6 items passed, 8977 s
   SIGNOFF OPEN ofe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

What is open
------------

The mutant check stays open. Its five survivors are listed in ``signoff/pending``. Three of them
change nothing at the ports of the two-lane build, and one changes only when ``pix_in_ready`` rises
(see the README). The fifth, the tensor unit's busy term in ``strip_finished``, ends a strip one
cycle early when its last pixel-in beat arrives after its flow has left. The stalls run now holds
that beat back and checks the strip turnaround that the interface page gives, and a run of the
bench and mutant checks on that bench follows in the next record.

The iteration latency with two lanes and REACH 8 or more is not judged by the command and stays on
the pending list.
