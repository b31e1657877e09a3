Run 003: placement after the slot-table schedulers
==============================  ====================  ====================
Figure                          Run 002 (ac256d6)     Run 003 (70854ab)
==============================  ====================  ====================
Synthesized cells               165,765               134,833
Die                             401.76 x 200.88       372.60 x 186.30
Utilization after repair        68.3 %                68.3 %
Setup WNS (SS, func)            -362.5 ps             +17.1 ps
Setup TNS (SS, func)            -697.5 ns             0
Hold WNS at placement           -14.0 ps              -10.2 ps
SLVT share of placed cells      8.3 %                 17.9 %
Scan chains                     3,789 to 3,790        3,529 each
==============================  ====================  ====================

Cause and fix. Run 002's worst path was the flow scheduler's earliest-deadline search (1,036 ps);
the repair judged the clock out of reach and left every unit 300 ps short. With the search replaced by a
table, the synthesis estimate rose from -426 to -106 ps, and the placement repair closed setup at the
slow corner with 17 ps to spare, using more SLVT cells (17.9%, under the 28% cap). The early sign-off
(sdc, constrained, exceptions, taps) and the floorplan check (103 items) pass on this placement.

Not run: clock trees, routing, hold at the fast corner after a tree, and timing with extracted
parasitics. The hold figure above is the placement step's own, before any tree.
