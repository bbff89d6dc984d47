# the resets come from outside on no clock and meet only the first stage of their pcl_reset_sync,
# so they carry no input delay. A bound of one core period keeps the raw reset nets short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
# the synchronizers own the timing of each reset edge, and shift mode times the bypass
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
