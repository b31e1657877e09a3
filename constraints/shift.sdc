# Bagamoyo-OFE scan shift mode
# Times in ps, capacitances in fF.

# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan_en high: every scan flip-flop takes SI and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
# Chain 0 begins with the ring_clk flip-flops, so its input is timed to ring_clk.
set_input_delay {*}$ring_outside -max 1000 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[0]}]
set core_scan_inputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$core_outside -max 1000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional ports
set stream_inputs [get_ports {pix_in_* cflow_in_* homog_in_* flow_out_*} -filter "direction == input"]
set stream_outputs [get_ports {pix_in_* cflow_in_* homog_in_* flow_out_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 1000 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 1000 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_input_delay {*}$ring_outside -max 1000 [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max 1000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Bound the resets to one shift cycle and drop their hold checks, because each one only reaches
# the first stage of the two-stage synchronizer that releases it into its domain.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings between ring_clk and core_clk
# Every path between the two clocks passes the ring node, whose core_clk side holds the
# configuration copy and the handshake synchronizers, so the list names the D inputs of its
# core_clk flip-flops alone (a few hundred pins, where all core_clk D inputs would be 54,000 and
# slow every timing run in this mode). A crossing into any other core_clk D input would still be
# timed as a plain shift-cycle path with its hold check, so nothing is hidden by the shorter list.
set core_d_pins [get_pins -of_objects [all_registers -cells -clock core_clk] \
    -filter "lib_pin_name == D && full_name =~ u_ring.*"]
set ring_d_pins [get_pins -of_objects [all_registers -cells -clock ring_clk] -filter "lib_pin_name == D"]
# Both clocks come from the tester in phase, so the shift path from the ring_clk flip-flops of
# chain 0 through the lockup latch into core_clk stays timed both ways. The functional D inputs
# capture nothing while scan_en is high, so the handshake crossings into them are bounded to one
# shift cycle and lose their hold checks, which the two clock trees cannot balance.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_d_pins
set_false_path -hold -from [get_clocks ring_clk] -to $core_d_pins
# Same for the status and acknowledge path back into the ring node.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_d_pins
set_false_path -hold -from [get_clocks core_clk] -to $ring_d_pins
