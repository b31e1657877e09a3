Pin order
=========

The block meets the stream switch of the ISP on its south edge and the register ring, the scan
ports, the clocks and the resets on its west edge. The pin script reads the two tables below
and places the bits in that order, so a change to the stream switch's pin order is made here
and nowhere else.

South edge
----------

The ports run west to east in the stream switch's order, and within a bus bit 0 is placed
first. The pins are spread evenly over the edge on ``M5`` tracks.

=====================  =====  =========
Port                   Width  Direction
=====================  =====  =========
pix_in_data            128    in
pix_in_valid           1      in
pix_in_ready           1      out
cflow_in_data          64     in
cflow_in_valid         1      in
cflow_in_ready         1      out
homog_in_data          64     in
homog_in_valid         1      in
homog_in_ready         1      out
flow_out_data          64     out
flow_out_valid         1      out
flow_out_ready         1      in
=====================  =====  =========

West edge
---------

The ports run north to south, bit 0 first within a bus, on ``M4`` tracks between the north
SRAM row and the south-west corner.

=====================  =====  =========
Port                   Width  Direction
=====================  =====  =========
core_clk               1      in
core_rst_n             1      in
ring_clk               1      in
ring_rst_n             1      in
ring_in_data           8      in
ring_in_valid          1      in
ring_out_data          8      out
ring_out_valid         1      out
scan_en                1      in
scan_in                16     in
scan_out               16     out
=====================  =====  =========
