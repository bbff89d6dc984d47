# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# bus clock, divided outside and edge-aligned with core_clk
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.5 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# transfers between the two clocks take the larger setup margin
set_clock_uncertainty -setup 0.5 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.5 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# neighbours' drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
