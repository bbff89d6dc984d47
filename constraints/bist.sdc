source [file join [file dirname [info script]] periods.sdc]
source [file join [file dirname [info script]] clocks.sdc]

# memory test runs at the functional clocks
set_case_analysis 1 [get_ports bist_mode]
# memory test keeps the functional reset path
set_case_analysis 0 [get_ports test_mode]
# memory test keeps scan off
set_case_analysis 0 [get_ports scan_en]
# with scan_en low no flop loads its scan data, so scan_in is held too
set_case_analysis 0 [get_ports {scan_in[*]}]

set frame_in_delay 3.5
set call_delay 4.3
set south_delay 7.8
set test_clock axi
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] resets.sdc]
