Run 009: a second whole run, stopped before its end
====================================================

The whole run was repeated on commit a2e5575, which holds the bench of run 008 and the same RTL,
constraints, flow and layout as run 007. It ran with ``-j 8`` and ``--record``. It was stopped after
about 160 minutes, before the timing audit (exceptions, constrained, clocks and sdc), the routing
check and the goals had ended, so it gave no verdict. The 22 checks that had ended all passed,
the mutant check among them.

=====================  ==========================  ==========================
Check                  Run 007 (ad4a8aa)           Run 009 (a2e5575)
=====================  ==========================  ==========================
mutants, all           25 of 30 (83.3 %), open     26 of 30 (86.7 %), pass
mutants, control       16 of 20 (80 %)             15 of 20 (75 %)
slack, 36 items        pass                        pass
gatesim, 24 items      pass                        pass
rtl, 7 items           pass                        pass
drc, lvs               pass                        pass
power, ir              pass                        pass
exceptions, clocks     pass                        not ended
routing                pass                        not ended
verdict                SIGNOFF OPEN                none, stopped
=====================  ==========================  ==========================

Eight jobs made the run slower than four. The checks beside the ``rtl`` check pushed up to 37 GB
into swap, the machine waited on the disk for about a quarter of its time, and several checks took
far longer than in run 007 (LVS 25 minutes against 10, coverage 54 against 27). Four jobs remain
the setting of ``make signoff``.

In the control draw, one survivor that run 007 had proved equivalent was left unproved this time,
because its proof had not finished within the time-out on the loaded machine. The control draw
still passes its bar of 70 %.

::

   PASS  mutants      2 of 2 items passed, 5074 s
   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   note: survivors were not tried for equivalence: yosys had not finished after 45 minutes
   PASS  rtl          7 of 7 items passed, 5490 s
   PASS  ir           2 of 2 items passed, 6905 s

No whole run has ended in SIGNOFF PASS yet. Run 007 and this run together show every check passing
on this layout, but in two runs and not in one. The next whole run should use four jobs.
