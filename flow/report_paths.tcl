source flow/common.tcl
source flow/corners.tcl
source flow/report_common.tcl
set database $::env(DATABASE)
set mode $::env(MODE)
set spef [env_or SPEF ""]
set report $::env(REPORT)

load_layout $database $mode
if {$spef eq ""} {
  # placement: ideal clocks, with the macro branch's planned lead as latency at the macro clock pins
  unset_propagated_clock [all_clocks]
  source $rc_script
  set_routing_layers -signal $signal_layers
  estimate_parasitics -placement
  set macro_pins {}
  foreach inst [get_cells *] {
    if {[lsearch -exact $macro_masters [get_property $inst ref_name]] < 0} continue
    foreach pin $macro_clock_pins {
      set found [get_pins -quiet [get_full_name $inst]/$pin]
      if {[llength $found]} { lappend macro_pins $found }
    }
  }
  if {![llength $macro_pins]} { fail "no macro clock pins" }
  set_clock_latency -[expr {$macro_lead}] $macro_pins
  set wires "placement estimate, ideal clocks, macro clock pins at -$macro_lead ns"
} else {
  set ::clock_tree_built 1
  set wires [read_parasitics $spef [env_or WIRE_SCALE 0] [file dirname $report]]

  # the port budgets count from the mean clock arrival, which is read with the constraints
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

# worst setup path into every timed end at the slow corner
set paths [find_timing_paths -path_delay max -scenes [dict get $scenes $mode slow] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] < 1000} { fail "only [llength $paths] timed ends" }
set lines [list "# $database $mode slow setup, $wires" "slack\tstart\tend\tstart_clock\tend_clock"]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  lappend lines [format "%.3f\t%s\t%s\t%s\t%s" [get_property $path slack] [get_full_name $start] [get_full_name $end] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
}
write_lines $report $lines
puts "[llength $paths] ends written to $report"
