Run 001: first synthesis at full size
=====================================

Synthesis of the whole block at commit 5c77071 (four lanes), with the project's synthesis script at the
slow corner, the ``func`` constraints, registers kept under their names and units kept apart for the
count. Nothing was placed.

The block came out at 183,205 cells (62,549 registers, 46,511 um2 of cell area), against a plan of about
80,000 cells and about 110,000 that the sign-off can hold in one level on this machine. The synthesis
estimate of the layout missed the 673.4 ps clock by 426 ps.

=======================  =======  =========  =====================================
Unit                     Cells    Registers  Note
=======================  =======  =========  =====================================
four lanes               55,600   28,896     6,144 line-buffer flip-flops each
``ofe_sequencer_flow``   22,352   6,343      5,886 with an enable
``ofe_tensor`` (all)     27,680   7,958      sums, inverse, gradients, streams
``ofe_sequencer_fill``   14,044   2,469
``ofe_seed``             10,950   1,748      used at level 3 only
``ofe_warp_rf``          10,645   5,288
``ofe_sequencer_table``  10,002   2,226
``ofe_loader`` (all)      9,925   3,065
top and glue              8,449   -
others                    13,558  4,556      flow writer, sequencer, ring, wrappers
=======================  =======  =========  =====================================

Diagnosis. Two causes dominate. First, 24,255 of the registers load under an enable, and ASAP7 has no
flip-flop with an enable, so each of those bits costs a multiplexer cell; wide word registers that load
together should be clocked through a clock gate instead. Second, the flow SRAM scheduler decides each
access by an earliest-deadline search over ages and windows, which is both large and slow: the worst path
runs from ``u_sequencer/strip_width`` through the flow scheduler's decision to the flow SRAM write data, at
about 1.2 ns.

Fix. The flow, fill and table schedulers are being rebuilt on fixed slot tables with clock-gated word
registers, the tensor and seed units are being reduced the same way, and the seed is allowed to run at
one pixel every two cycles (level 3 is 1.3% of a frame's passes). The two-lane build is the other lever:
the lanes and the register file shrink from about 66,000 to about 50,000 cells.

Not run: placement, and any timing after synthesis.
