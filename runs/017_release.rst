Run 017: the release run of the final layout, SIGNOFF PASS
==========================================================

Release run 017 ran ``make signoff`` on commit a5b614a in a clean worktree. The layout was rebuilt
from synthesis on this machine at the same commit with eight threads (synthesis to GDS and the
views in about 20 minutes). The rebuild reproduced the layout of run 016: the same 142,967 placed
cells, wire length and slack in every figure below. The command was::

   make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release THREADS=8

Commit a5b614a changes one thing from the commit of run 016. The shift constraints now list the
D inputs of the ring node's 191 core_clk flip-flops as the ends of the ring_clk-to-core_clk
crossing exceptions. Before, they listed all 54,098 core_clk D inputs. Before the run, a timing run
of the final layout at SS with each version of the shift constraints gave the same crossing paths
at all 121 endpoints and the same worst setup and hold paths. In the sign-off the resolved shift
constraints shrank from about 8 MB to 282 kB. A shift-mode timing run of one corner took
13 to 17 minutes instead of 53 to 65 (a functional one, 6 to 8).

The sign-off started at 12:09 and ended with ``SIGNOFF PASS`` after 11,219 s (3 hours 7 minutes).
The own checks that ``make signoff`` runs after it all passed and ended by 15:25. The system's
memory and swap together peaked at 85.2 GB (48.3 GB of memory and 36.9 GB of swap, 32 minutes
into the run), and the sign-off's own process held up to 38 GB. No job count fits the 47 GB machine
without swap, because that process alone and one synthesis job of the RTL check (13 to 15 GB)
already exceed it. ``make signoff`` keeps its stated need of 90 GB at four jobs, the higher peak,
from run 016.

Report lines (``build/signoff/release``, ``--release``, four jobs)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 911 s
   PASS  equiv        6 of 6 items passed, 2419 s
   PASS  crossings    8 of 8 items passed, 2770 s
   PASS  coverage     10 of 10 items passed, 3272 s
   PASS  macros       11 of 11 items passed, 3406 s
   PASS  bench        16 of 16 items passed, 3738 s
   PASS  rtl          7 of 7 items passed, 4604 s
           note: not a full proof: 1348 of 166305 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 5408 s
   PASS  gatesim      24 of 24 items passed, 5571 s
   PASS  electrical   13 of 13 items passed, 6805 s
   PASS  parasitics   3 of 3 items passed, 6809 s
   PASS  drc          3 of 3 items passed, 6820 s
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  corners      11 of 11 items passed, 6830 s
   PASS  slack        36 of 36 items passed, 6836 s
   PASS  ir           2 of 2 items passed, 6972 s
   PASS  mutants      2 of 2 items passed, 7310 s
   PASS  exceptions   3 of 3 items passed, 10741 s
   PASS  clocks       16 of 16 items passed, 10745 s
   PASS  constrained  19 of 19 items passed, 10745 s
   PASS  sdc          21 of 21 items passed, 10745 s
   PASS  routing      6 of 6 items passed, 11219 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ofe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack in the sign-off's figures of this run:

=====  ===========  ===========  ===========  ========  ========  ========
Mode   Setup SS     Setup TT     Setup FF     Hold SS   Hold TT   Hold FF
=====  ===========  ===========  ===========  ========  ========  ========
func   +15.1 ps     +129.7 ps    +182.8 ps    +22.1 ps  +12.8 ps  +3.9 ps
shift  +2,141.5 ps  +2,160.1 ps  +2,170.6 ps  +22.1 ps  +12.8 ps  +3.9 ps
=====  ===========  ===========  ===========  ========  ========  ========

Other figures of the run: static IR drop 1.69 % on VDD (11.8 mV) and 1.42 % on VSS (9.95 mV)
against 3 % per rail; workload power 177.3 mW at TT, of which 87.9 mW are the SRAMs' estimates;
port-register skew 14.4 ps; 223,628 timed endpoints, 14 exceptions covering 1,706 endpoints;
lines 99.8 % and branches 99.5 % covered; frame cycles per four lanes 11,155,946; die
65,840.9 um2 at an aspect ratio of 2. The ``goals`` and ``record`` items all passed. The recorded
figures of ``runs/signoff.csv`` were compared, and none was rewritten.

The mutant draw caught 27 of 30 over all modules (90 %) and 17 of 20 in control logic (85 %, one
more proved equivalent). The tall frame of the ``reach`` run caught control mutant 90, and the
workload length bound caught control mutant 98. Both had survived in run 016. The survivors are
0, 1 and 5 of the whole draw and 97, 101 and 110 of the control draw. The bench guide lists them.

Own checks
----------

The own checks ran in the same command on the same build after the sign-off: ``check`` 103
passed; ``route-check`` setup +8.7 ps at SS and hold +6.4 ps at FF, with no unrouted net and no
router DRC violation; ``layout-check`` at every stage; ``clock-report`` port-register skew 14.6 ps
at SS and 12.1 ps at FF; ``equivalence`` proved in 83 s; ``scan-shift`` with 16 chains, the
swapped netlist failing as it must; ``fourstate``; ``latency`` 24 passed (old-to-write at most 21
cycles with two lanes and 22 with four).
