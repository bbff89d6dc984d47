set core_period 40.0
set axi_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# test access bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan flops and clock gates in shift
set_case_analysis 1 [get_ports scan_en]
# memory test is off in scan shift
set_case_analysis 0 [get_ports bist_mode]

set frame_in_delay 7.8
set call_delay 7.8
set south_delay 7.8
set test_clock core
source [file join [file dirname [info script]] ports.sdc]

# resets, timed through the synchronizer bypass
set_input_delay {*}$core -max 7.8 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$axi -max 7.8 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0.0 [get_ports axi_rst_n]
