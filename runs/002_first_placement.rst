Run 002: first placement at full size
=====================================

The whole flow to placement (``make place``) at commit ac256d6, which holds the RTL of d187cfd with
the reduced tensor and seed units: synthesis, floorplan, scan swap, first global placement, scan
stitch, timing-driven placement and repair at the slow corner, in ``func`` with OCV and the 20 ps
uncertainty. The same figures came out of a clean checkout under ``.ci/run``.

==============================  ============
Figure                          Value
==============================  ============
Synthesized cells               165,765
Registers                       60,630
Die                             401.76 x 200.88 um
Utilization after repair        68.3 %
Setup WNS (SS, func)            -362.5 ps
Setup TNS (SS, func)            -697.5 ns
Hold WNS (reported by the       -14.0 ps
placement step)
SLVT share of placed cells      8.3 %
Scan chains                     16, 3,789 to 3,790 flip-flops
==============================  ============

The placement report by unit (``reports/place_units.txt``) gives the worst slack of each path group:

=============================  =========  =========
Launch to capture              Endpoints  Worst ps
=============================  =========  =========
flow scheduler to itself       658        -362.5
each lane to itself            216-225    -327 to -353
tensor unit to itself          361        -319.0
seed unit to itself            408        -315.3
sequencer to fill              194        -298.6
=============================  =========  =========

Diagnosis. The worst path runs from ``u_flow.record_age`` to the flow SRAM write data: the flow
scheduler's earliest-deadline search, which needs a period of 1,036 ps. The repair judged the target
out of reach at that pace and took few steps, so the lanes, the tensor and the seed unit, whose own
stages are within about 60 ps of the clock at synthesis, were left at -315 to -353 ps as well. The
floorplan holds: utilization is near the planned 62% plus repair, and the layout picture
(``runs/place.png``) shows no empty region or pile-up beside the macros.

Fix. The flow, fill and table schedulers are to be rebuilt on fixed slot tables, which removes the
search and about 40,000 cells; the repair can then reach the lane and tensor paths. Placement is
judged again after that change.

Not run: clock tree, routing, sign-off timing with parasitics, and the fast corner's hold after a tree.
