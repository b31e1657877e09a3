Run 012: a planned scan_en tree
===============================

The placed and routed design of commit 9be981a reached its 54,748 SE pins (54,597 scan
flip-flops and 151 clock gates) through 1,095 buffers that repair had strung along ``scan_en``. A
pin lay between 2 and 63 buffers behind the port, the latest one 3,874 ps after it at SS, and a
buffer input inside the chain saw 276 ps of transition, close to the library's 320 ps limit.

Cause
-----

Case analysis holds ``scan_en`` in both modes, so it carries no timed path, and the placement
stage left it to the repair of slew and fanout. That repair splits a large net a few loads at a
time and chained it across the die.

Fix
---

The placement stage now builds the tree before repair and sets it dont_touch. It finds the SE
pins behind any earlier buffers, splits them at the median into groups of at most 16 pins, and
puts one buffer at each group's centroid, clear of the macro halos, level by level. Built with
the fanout limit alone, the tree was 4 deep, but its top buffer beside the pin drove 16 buffers
over a 414 um net, and the far ones saw 1,182 ps of transition (779 ps of insertion delay). Every
net of the tree now also spans at most 100 um, and a trunk with a repeater every 100 um joins the
top buffer to the west pin. The floorplan document derives the fanout, the reach and the depth.

The flow was run from the floorplan on the commit of the fix, and the design of 9be981a in a
second worktree from synthesis, both with four threads, and ``make scan-enable-report`` measured
both final layouts on their extracted wires::

   scan enable report: 54748 SE pins, depth 2 to 63, 3874.2 ps, transition 275.3 ps, 275.9 ps inside the tree
   scan enable report: 54748 SE pins, depth 11 to 11, 519.6 ps, transition 205.5 ps, 66.6 ps inside the tree
   scan enable report: func   slow  worst_setup      0.9 from u_loader.u_band.cursor_base[4]$_DFFE_PP_/QN to band[3].u_sram.macro/wd_in[23]
   scan enable report: func   fast  worst_hold      6.8 from u_tensor.tens_wdata[110]$_DFF_P_/QN to tensor[2].u_sram.macro/wd_in[110]

=======================================  ==========================  ==========================
Figure                                   9be981a                     Fix
=======================================  ==========================  ==========================
tree buffers                             1,095                       4,414
depth from the port                      2 to 63                     11
insertion delay, SS, shift               3,874 ps                    520 ps
worst transition at an SE pin, SS        275 ps                      206 ps
worst transition inside the tree, SS     276 ps                      67 ps
setup WNS, func, SS and FF               +5.8 ps, +194.5 ps          +0.9 ps, +177.1 ps
hold WNS, func, SS and FF                +21.2 ps, +6.2 ps           +21.7 ps, +6.8 ps
setup WNS, shift, SS and FF              +2,127.1 ps, +2,162.1 ps    +2,121.8 ps, +2,161.0 ps
hold WNS, shift, SS and FF               +21.2 ps, +6.2 ps           +21.7 ps, +6.8 ps
hold buffers, routed                     15,707                      13,908
=======================================  ==========================  ==========================

The worst paths did not move into the tree. Functional setup at SS ends on a register-file read
into a lane before the fix (``u_warp_rf.rd_quad[63]`` to ``lanes[1].u_lane.warp_bottom[14]``)
and on a band SRAM input after it, hold at FF on a tensor SRAM write-data pin in both, and shift
setup on the path from the ``ring_clk`` flip-flops into the lockup latch. ``make route-check``
passes (setup +0.9 ps, hold +6.8 ps, no unrouted net, no router DRC violation), and ``make
clock-report`` gives 12.3 ps of skew at the ``core_clk`` port registers at SS and 10.6 ps at FF.

Not run and open
----------------

No sign-off check was run on the new layout, the slack check included. The worst SE transition
is at a clock gate (``u_tensor.assembly_slots[2].gate.icg``) whose leaf buffer drives pins spread
further apart than the 100 um that the tree was built for. Whether the clock gates move after the
tree is built was not traced. The setup margin at SS fell from 5.8 to 0.9 ps on a path outside
the tree, and whether that comes from the tree's area or from the spread between builds was not
checked. The views, equivalence,
scan shift and four-state runs were not repeated.
