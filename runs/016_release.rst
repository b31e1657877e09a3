Run 016: the release run of the final layout, stopped
=====================================================

The release run of ``make signoff`` ran on commit 6b384b5, the commit that holds the renewed figures
of run 015, in a clean worktree whose build the flow found unchanged from that of commit 811b91d
(every stage reported its inputs unchanged, and the views passed their cross-check again)::

   make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release

It started at 03:44 with four jobs and was stopped after 296 minutes, because the working time
ran out, so it gave no verdict and the block is not signed off. By then 22 checks had passed, three
had nothing to judge (``frozen``, ``rebuilt``, ``antenna``) and none had failed. The timing audit had
ended for the shift constraints (35 minutes) and had run for two minutes on the functional ones, and
``sdc``, ``constrained``, ``exceptions``, ``routing``, ``clocks``, ``goals``, ``faults``, ``levels``
and ``record`` had not ended. Run 015 had passed ``routing`` and ``goals`` on the same layout.

::

   PASS  size         2 of 2 items passed, 100 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  structure    7 of 7 items passed, 155 s
   PASS  grid         7 of 7 items passed, 1678 s
   PASS  lvs          7 of 7 items passed, 2097 s
   PASS  crossings    8 of 8 items passed, 2690 s
   PASS  equiv        6 of 6 items passed, 3430 s
   PASS  bench        16 of 16 items passed, 3687 s
   PASS  coverage     10 of 10 items passed, 3832 s
   PASS  rtl          7 of 7 items passed, 7012 s
           note: not a full proof: 1348 of 166305 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 7170 s
   PASS  drc          3 of 3 items passed, 9569 s
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 10042 s
   PASS  power        4 of 4 items passed, 11097 s
   PASS  macros       11 of 11 items passed, 11295 s
   PASS  ir           2 of 2 items passed, 11710 s
   PASS  parasitics   3 of 3 items passed, 15475 s
   PASS  electrical   13 of 13 items passed, 15475 s
   PASS  slack        36 of 36 items passed, 15487 s
   PASS  corners      11 of 11 items passed, 15487 s

Worst slack in the sign-off's timing reports of this run:

=====  ===========  ===========  ===========  ========  ========  ========
Mode   Setup SS     Setup TT     Setup FF     Hold SS   Hold TT   Hold FF
=====  ===========  ===========  ===========  ========  ========  ========
func   +15.1 ps     +129.7 ps    +182.8 ps    +22.1 ps  +12.8 ps  +3.9 ps
shift  +2,141.5 ps  +2,160.1 ps  +2,170.6 ps  +22.1 ps  +12.8 ps  +3.9 ps
=====  ===========  ===========  ===========  ========  ========  ========

The static IR drop on the workload's power was 1.69 % on VDD (11.8 mV) and 1.42 % on VSS
(9.95 mV), against 3 % per rail. The mutant draw caught 27 of 30 over all modules and 15 of 20 in
control logic, with the same survivors as run 014, since the bench of commit 6b384b5 does not yet
hold the tall frame and the workload length bound that the bench guide describes.

Shift-mode timing was the long pole. Each corner's timing run of the shift constraints, whose
resolved form holds 8 MB of exceptions on the crossing pins, took 53 to 65 minutes on one thread,
one corner after another, so the timing checks ended 4 hours 18 minutes into the run, and the audits, which also run on one
thread each and one after another, began only then. A whole run of this layout therefore needs
about six hours at four jobs. The sign-off's
own process held up to 46 GB, and the system's memory and swap together peaked at 89.5 GB (with
builds of the bench running beside it), so ``make signoff`` now states 90 GB at four jobs.

Own checks
----------

The own checks that ``make signoff`` runs after the command did not run in this run, because it was
stopped first. They ran on their own on the checkout of the final commit (81c8642 and later, which
change only the bench and documents) with the same build: ``check`` 103 passed, ``route-check`` setup +8.7 ps at SS and hold +6.4 ps at FF with no
unrouted net and no router DRC violation, ``layout-check`` SLVT 18.5 % and utilization 66.7 %,
``clock-report`` port-register skew 14.6 ps at SS and 12.1 ps at FF, ``equivalence`` proved in 75 s,
``scan-shift`` 16 chains and the swapped netlist failing as it must, ``fourstate`` and ``latency``
(24 passed).
