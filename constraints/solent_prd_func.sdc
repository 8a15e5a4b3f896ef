# CLOCKS
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OPERATING MARGINS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: every scan flop takes its D input, clock gates follow their
# enables and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports rpt_*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# STREAM INPUT
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$core_clock -max 3.2 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.2 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# REPORT OUTPUT
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_clock -max 3.6 $report_outputs
set_output_delay {*}$core_clock -min 0.0 $report_outputs
set_input_delay {*}$core_clock -max 3.6 [get_ports rpt_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rpt_ready]

# REGISTER RING
set ring_inputs [get_ports {ring_rx_data[*] ring_rx_frame}]
set ring_outputs [get_ports {ring_tx_data[*] ring_tx_frame}]
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# SCAN PORTS
# The chains carry nothing in this mode, so the scan pins have no budget here.
# They are bounded like asynchronous pins, which keeps their paths timed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 7.14 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 7.14 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# RESETS
# rst_n and ring_rst_n are asynchronous. Their assertion reaches the reset
# synchronizers' clears, and ring_rst_n also the core's sync_2ff, within one
# core period. Hold has no meaning for an asynchronous edge.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO CORE
# req reaches the core through u_req_sync. write and addr are loaded before req
# rises and wdata on the ring_clk edge that raises it, and all three hold until
# the acknowledge is seen. The core takes them at least two clk periods after
# u_req_sync first samples req, so one core period each keeps them settled by
# then, and they need no hold check.
set ring_request [get_cells {u_ring_node.req* u_ring_node.write* u_ring_node.addr* u_ring_node.wdata*}]
set_max_delay 7.14 -ignore_clock_latency -from $ring_request -to [get_clocks clk]
set_false_path -hold -from $ring_request -to [get_clocks clk]

# CORE TO RING
# ack reaches the ring node through u_ack_sync. err and rdata are held while
# ack is high. Bound and hold as above.
set core_answer [get_cells {u_ring_bridge.ack* u_ring_bridge.err* u_ring_bridge.rdata*}]
set_max_delay 7.14 -ignore_clock_latency -from $core_answer -to [get_clocks ring_clk]
set_false_path -hold -from $core_answer -to [get_clocks ring_clk]
