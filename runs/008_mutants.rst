Run 008: the mutant check on the strengthened bench
====================================================

The whole run 007 left one check open: the mutant check caught 25 of 30 mutants at two lanes, and
85 % is needed. One survivor, the tensor unit's busy term stuck at 0 in ``strip_finished``, lets a
strip end one cycle early when the strip's last pixel-in beat arrives after its flow has left. The
old bench never held a pixel-in beat that long, so the case never occurred.

The ``stalls`` run now holds the last pixel-in beat of every strip but the frame's last until 200
cycles after the strip's last flow-out beat, and checks that ``pix_in_ready`` of the next strip
rises on the seventh ``core_clk`` edge after that beat, or the eighth at a new level, as the
interface page states. With the mutation applied by hand, the run fails with
``pixel-in ready of the next strip rose on edge 7 after the strip's last beat, expected edge 8``.
All 12 runs pass on the RTL, in 16.4 s together.

The sign-off's bench and mutant checks then ran on commit 4633e23 with ``--only bench,mutants`` and
``-j 8`` in 18 minutes. The mutant draw is the same as in run 007.

=======================  ================  ================
Figure                   Run 007           Run 008
=======================  ================  ================
mutants caught (all)     25 of 30, 83.3 %  26 of 30, 86.7 %
control draw             16 of 20, 80 %    16 of 20, 80 %
bench runs               12 of 12          12 of 12
=======================  ================  ================

::

   PASS  bench        16 of 16 items passed
   FAIL  mutants      2 of 3 items passed, 1080 s
   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   fail pending/all: nothing fails under the pending row ofe:mutants:all: remove the row

The pending row is removed. The four survivors are answered in the README: three cannot change the
ports of the two-lane build, and one moves only the cycles in which ``pix_in_ready`` rises, which the
interface leaves free. The new check is exact to the cycle, so a later change of the strip hand-off
must change the interface page and the bench together. It sees four strip changes of the small case
in one run.
