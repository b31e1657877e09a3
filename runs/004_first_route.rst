Run 004: two lanes, clock trees and the first routed design
===========================================================

The RTL was built with two lanes and the outline sized again for it (362.88 x 181.44 um, 61.9 %
starting utilization). The flow then ran through the clock trees, global and detailed routing, the
ECO on extracted wires and the GDS merge (commit 5c05c64, 6 threads, about 3.5 minutes from the
floorplan to the GDS).

========================================  ============  ============  ============
Stage                                     Setup WNS     Hold WNS      Cells
========================================  ============  ============  ============
synthesis (two lanes)                     -154 ps       -             119,081
placement                                 +18.2 ps      -12.6 ps      125,073
clock trees and hold repair               +4.4 ps       0.0 ps        136,998
global route, estimated                   -6.6 ps       -13.0 ps      -
detailed route, extracted                 -15.4 ps      -7.9 ps       -
ECO on extracted wires (final)            +0.4 ps       +1.6 ps       140,370
========================================  ============  ============  ============

Setup is at SS in ``func``, hold at FF, both as the router times them. The final layout has 0
unrouted nets, 0 router DRC violations and 0 antenna violations. Global routing used no track over
the physical capacity (125 edges over the adjusted capacity, all with free tracks). The SLVT share
is 14.2 % and the utilization 66.4 %. Fill, decap and tap cells add 145,061 instances.

Hold buffers
------------

A first tree trial on this RTL took 20,838 hold buffers. Grouping the hold misses by endpoint showed
two causes.

- The scan chains, stitched by location before the tree, linked flip-flops on different leaves. With
  the 8 ps hold uncertainty and the derates, each link between leaves of different clock gates
  missed hold by a few ps: 3,218 of the 3,541 misses in lane 0 were ``line/QN -> line/SI``.
- Each SRAM clock pin hung on the leaf of its output register. The 25 fF pin slowed that leaf by up
  to 109 ps at FF (``clkbuf_leaf_167`` to ``flow[0].u_sram.macro/clk``), so every SRAM input
  missed hold by up to 124 ps.

The chains are now stitched again behind the tree in the tree's own order, and each SRAM clock pin
has its own BUFx8 fed one level above its register's leaf. The hold misses before repair fell from
6,860 to 1,759 endpoints, and the hold buffers from 20,838 to 8,515 (8,664 after all rounds).

Sign-off
--------

A whole sign-off run on this layout was stopped by the kernel for lack of memory: the sign-off
process grew past 39 GB of the machine's 47 GB while the function checks ran, with the netlist
and 285,000 placed instances (cells and fill). The checks that had ended passed (lock, size,
design, grid, LVS), and the structure check failed on the lockup latch and the eight unused
pixel-in bits, which are now listed under ``[[allow]]`` with their reasons.

A timing run of its own then stopped on the parasitics file: the SRAM clock buffers had
escape characters in their names (``band\_0\__u_sram_clock``), which the parasitics reader refused.
The names are now plain. The record of the sign-off groups on the next layout is in run 005.
