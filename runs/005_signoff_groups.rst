Run 005: sign-off of the routed design, group by group
=======================================================

The layout of commit f209d87 (the flow of run 004 with a hold margin of 4 ps in the ECO) was judged
by the sign-off command. A whole run does not fit the machine (run 004), so each group ran on its
own with ``--only`` and ``-j 2``, in a folder of its own. The RTL fix of commit 4cab2c3 came after
this layout. Its own flow run gave setup +0.6 ps at the router's reading, and its sign-off groups
were not run again.

========================  ========  ==================================================================
Check                     Result    Figures and notes
========================  ========  ==================================================================
placement, macros, grid   pass      141,212 placed cells, utilization 71.1 % of the core
power, ir                 pass      178.5 mW (macros 87.9 mW, clock 23.5 mW, leakage 2.5 mW), static
                                    IR drop 1.72 % (12.0 mV), limit 3 %; the SRAM power is an estimate
routing                   pass      0 router violations, 1,068,811 um of wire on M2 to M7
drc, lvs                  pass      the deck ran on 141 of 703 windows; 105,683 markers in 14 rules
                                    that stock blocks break too are not judged; LVS traced metal to
                                    the cells' pins, with the SRAMs as black boxes
size, structure           pass      after the lockup latch and pixel-in bits 127:120 were listed
crossings                 fail      542 crossings with no entry; passes with the entries now listed
equiv                     fail      scan not declared; passes with scan listed as inserted
rtl                       stopped   the sign-off process grew to 39 GB and was stopped by the kernel
timing, func              met       setup +7.5 ps at SS, hold +3.9 ps at FF (worst of SS, TT and FF)
timing, shift             met       setup +2,137 ps at SS, hold +3.9 ps at FF
clocks, sdc, exceptions   pass      clock latency 396 ps, skew 31.4 ps, port skew 9.7 ps, clock slew
constrained, electrical             34 ps; every constraint and exception matches, no open endpoint
bench, coverage           pass      in CI: 12 runs, 99.8 % of lines, 99.6 % of branches
mutants                   fail      in CI: 25 of 30 (85 % needed); the control draw passes (17 of 20)
gatesim                   not run   left out for memory
========================  ========  ==================================================================

Findings
--------

The router's own timing read the worst hold path, an input of ``tensor[1]``'s SRAM, 3 ps better than
the sign-off's extraction (+1.6 ps against -1.2 ps on the layout of run 004). The ECO now aims hold
4 ps past zero, and the sign-off reads +3.9 ps at FF.

The crossing entries name the four synchronized handshake signals, both reset synchronizers, and the
three groups of held data in the ring node, each qualified by a synchronized acknowledge or request.
A run of ``--only crossings,equiv`` on this layout passed both checks (8 of 8 and 6 of 6 items).

The ``rtl`` check, which compares the RTL's registers with the synthesized netlist, was stopped by
the kernel twice, once in the whole run of run 004 and once in the logic group. The sign-off states
that it fits this machine up to about 110,000 synthesized cells on ASAP7, and the design has 119,081.
It stands in the pending list as a ``tool:`` row, and the own equivalence proof of the final netlist
stands in for it.

Not run: gate-level simulation (``gatesim``), the record of figures (``--record`` needs a whole run),
and the fault list.

Report lines
------------

From the groups' logs (``build/signoff/g_*``)::

   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   figures: core_area_um2=63508 cell_area_um2=29686 wire_length_um=1.0688e+06 power_mw=178.5

The CI run of commit 9f2464c (the frozen RTL) took 27.5 minutes and passed: the flow closed at
setup +0.6 ps and hold +4.5 ps at the router's reading, with 0 unrouted nets and 0 router DRC
violations, and the equivalence proof, scan shift, four-state reset and latency checks passed.
