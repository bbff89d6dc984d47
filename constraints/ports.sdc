source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# frame stream, west
set frame_ports [get_ports {frame_valid frame_data[*]}]
set_input_delay {*}$core -max $frame_in_delay $frame_ports
set_input_delay {*}$core -min 0.0 $frame_ports

# pulse calls, east
set_output_delay {*}$core -max $call_delay [get_ports {call_valid call_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {call_valid call_data[*]}]
set_input_delay {*}$core -max $call_delay [get_ports call_ready]
set_input_delay {*}$core -min 0.0 [get_ports call_ready]

# register bus and memory test status, south
set bus_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] bist_done bist_fail}]
set_input_delay {*}$axi -max $south_delay $bus_inputs
set_input_delay {*}$axi -min 0.0 $bus_inputs
set_output_delay {*}$axi -max $south_delay $bus_outputs
set_output_delay {*}$axi -min 0.0 $bus_outputs

# scan and test access, south
set test_inputs [get_ports {scan_in[*] scan_en test_mode bist_mode}]
set_input_delay {*}[set $test_clock] -max $south_delay $test_inputs
set_input_delay {*}[set $test_clock] -min 0.0 $test_inputs
set_output_delay {*}[set $test_clock] -max $south_delay [get_ports {scan_out[*]}]
set_output_delay {*}[set $test_clock] -min 0.0 [get_ports {scan_out[*]}]
