source flow/common.tcl
source flow/corners.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set ::clock_tree_built 1
load_corners $stage $mode
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers

set reports $flow_dir/report_$stage
file mkdir $reports
switch $stage {
  cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  default { read_routed_wires $reports/$mode.wires }
}

report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/$mode.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/$mode.hold.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 3 > $reports/$mode.setup_ends.txt
report_checks -path_delay min -group_path_count 200 -format end -digits 3 > $reports/$mode.hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$mode.limits.txt
report_clock_latency -scenes slow > $reports/$mode.latency.txt
report_clock_latency -scenes fast >> $reports/$mode.latency.txt
timing_summary $reports/$mode.summary.txt
