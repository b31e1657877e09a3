Run 015: the recorded figures of the final layout
=================================================

A release run compares the main figures with ``runs/signoff.csv`` and fails on any that moved by
more than 2 %, and the command refuses ``--release`` together with ``--record``. The file still
held the figures of run 010, and the layout of commit 811b91d differs from that one in its wire
length (the planned ``scan_en`` tree in place of the buffer chains that repair had strung) by more
than that. The checks that give the recorded figures were therefore run with ``--record`` on their
own, before the release run:

::

   signoff run signoff/ofe.toml -j 4 --only bench,size,placement,routing,power,goals --record \
       --out build/signoff/record

The run was made on commit 5c1b81f, whose build the flow found unchanged from that of 811b91d, and
took 34 minutes. Its memory peaked at 19.8 GB with swap, of which 10.8 GB in the routing check.

::

   PASS  size         2 of 2 items passed, 103 s
   PASS  placement    4 of 4 items passed, 136 s
   PASS  bench        16 of 16 items passed, 183 s
   PASS  power        4 of 4 items passed, 1934 s
   PASS  routing      6 of 6 items passed, 2026 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared

=====================  ==================  ==================
Figure                 Run 010 (92104ec)   Run 015 (5c1b81f)
=====================  ==================  ==================
synthesized cells      119,672             118,539
cell area              30,103.7 um2        29,728.3 um2
wire length            1,085,220 um        1,037,220 um
power on the workload  180.2 mW            177.3 mW
die aspect ratio       -                   2
=====================  ==================  ==================

The bench figures (62,621 cycles for the workload, P 128, S 2,324) and the areas of die and core did
not change. The slack figures and those of the timing audit (endpoints, exceptions, the largest
maximum delay) were not part of this run, so the file keeps run 010's for them. Run 014's slack
(+15.1 ps setup, +3.9 ps hold) lies within 2 % of the period of run 010's, and the constraints and
exceptions did not change. The file was committed as 6b384b5, the commit of the release run.
