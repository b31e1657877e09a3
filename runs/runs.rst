Runs
====

One row per run that decided something. Slack figures are in ps at the slow corner in ``func``; hold at
the fast corner. A dash means the stage did not produce the figure.

===  =========  ==========  ======  ========  =====  ========  =====  =========  ===========================
Run  Commit     Stage       WNS     TNS (ns)  Hold   Overflow  DRC    Cells      Record
===  =========  ==========  ======  ========  =====  ========  =====  =========  ===========================
001  5c77071    synthesis   -426    -         -      -         -      183,205    first synthesis, size
002  ac256d6    placement   -362.5  -697.5    -14.0  -         -      165,765    first placement
003  70854ab    placement   +17.1   0         -10.2  -         -      134,833    slot-table schedulers
004  5c05c64    ECO, GDS    +0.4    0         +1.6   0         0      140,370    two lanes, first route
005  f209d87    sign-off    +7.5    0         +3.9   0         0      141,212    sign-off by groups
006  ee40cbf    sign-off    +8.4    0         +1.6   0         0      140,634    frozen layout, rtl check
007  ad4a8aa    sign-off    +8.4    0         +1.6   0         0      140,634    whole run, open on mutants
008  4633e23    sign-off    -       -         -      -         -      -          bench and mutants, 86.7 %
009  a2e5575    sign-off    +8.4    0         +1.6   0         0      140,634    whole run, SIGNOFF PASS
010  92104ec    sign-off    +8.8    0         +3.6   0         0      144,712    fill fix, fails mutants
011  062af5f    sign-off    -       -         -      -         -      -          reach14 case, 86.7 %
012  bc11248    ECO, GDS    +0.9    0         +6.8   0         0      -          planned scan_en tree
013  9be981a    sign-off    -       -         -      -         -      -          survivors analysed, 86.7 %
014  811b91d    sign-off    +15.1   0         +3.9   0         0      142,967    latency fix, stopped early
015  5c1b81f    sign-off    -       -         -      -         -      -          recorded figures renewed
016  6b384b5    sign-off    +15.1   0         +3.9   0         0      142,967    release run, stopped early
017  a5b614a    sign-off    +15.1   0         +3.9   0         0      142,967    release run, SIGNOFF PASS
018  d89df5b    sign-off    +11.8   0         +1.5   0         0      154,092    release 1.1, OPEN on goals
019  1120df7    sign-off    -       -         -      -         -      -          memory, stopped early
===  =========  ==========  ======  ========  =====  ========  =====  =========  ===========================
