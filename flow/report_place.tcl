source flow/common.tcl
set mode $::env(MODE)
load_stage placed $mode
source $rc_script
estimate_parasitics -placement

set reports $flow_dir/report_place
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/$mode.paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/$mode.ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$mode.limits.txt

set summary [open $reports/$mode.summary.txt w]
puts $summary [format "mode %s corner slow" $mode]
puts $summary [format "wns %.3f ns" [sta::worst_slack -max]]
puts $summary [format "tns %.3f ns" [sta::total_negative_slack -max]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {[llength $path]} { puts $summary [format "wns %s %.3f ns" $name [get_property [lindex $path 0] slack]] }
}
puts $summary [format "scan_en fanout %d" [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]]
close $summary
puts [read [open $reports/$mode.summary.txt]]
