# Bagamoyo-OFE functional mode
# Times in ps, capacitances in fF.

# core_clk
create_clock -name core_clk -period 673.4 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan_en low: the scan multiplexers and the clock gates' SE pins are idle in functional mode.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the SRAM macros by 10 %, because their Liberty has a typical view only. Their setup and hold
# requirements grow by 10 % too, and a hold check takes the early factor.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ring_in_* ring_out_*}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# stream switch
set stream_inputs [get_ports {pix_in_* cflow_in_* homog_in_* flow_out_*} -filter "direction == input"]
set stream_outputs [get_ports {pix_in_* cflow_in_* homog_in_* flow_out_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 270 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 270 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# register ring
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]

# scan ports
# Chain 0 begins with the ring_clk flip-flops, so its input is timed to ring_clk.
set_input_delay {*}$ring_outside -max 4500 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[0]}]
set core_scan_inputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$core_outside -max 270 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 270 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Bound the resets to one core_clk cycle and drop their hold checks, because each one only reaches
# the first stage of the two-stage synchronizer that releases it into its domain.
set_max_delay 673.4 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings between ring_clk and core_clk
# The register copy and the status copy cross by request and acknowledge through two-stage
# synchronizers while the data is held. Bound every crossing to one core_clk cycle, so the held
# data settles before the synchronized request can sample it, and drop the hold checks.
set_max_delay 673.4 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound for the status and acknowledge path back into the ring node.
set_max_delay 673.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
