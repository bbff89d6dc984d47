source flow/common.tcl
source flow/corners.tcl
set pass $::env(ROUTE_PASS)
set ::clock_tree_built 1

if {$pass eq "global"} {
  load_corners cts func
  set_propagated_clock [all_clocks]
  add_mode bist
  add_mode shift
  set_mode func
  source $rc_script
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers
  foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
  file mkdir $flow_dir/grt

  # an overflow stops the stage here, before the long detailed route
  global_route -congestion_report_file $flow_dir/grt/congestion.rpt -verbose
  estimate_parasitics -global_routing
  timing_summary $flow_dir/grt/before_repair.txt

  # the new nets of setup repair get their routes before the electrical repair looks at their load
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin_routed
  global_route -end_incremental
  estimate_parasitics -global_routing

  global_route -start_incremental
  repair_electrical $electrical_slew_margin $electrical_cap_margin
  # no hold repair here: the estimates of the long gated clock wires swing by tenths of a ns at the fast corner
  # as their routes detour round congestion, so hold is mended on the routed wires in the ECO
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_checks -path_delay max -scenes slow -group_path_count 100 -format end -digits 3 > $flow_dir/grt/setup_ends.txt
  report_checks -path_delay min -group_path_count 100 -format end -digits 3 > $flow_dir/grt/hold_ends.txt

  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_antennas -report_file $flow_dir/grt/antennas.rpt
  detailed_placement
  check_placement
  estimate_parasitics -global_routing
  timing_summary $flow_dir/grt/timing.txt

  global_connect
  check_supply_pins
  save_stage grt
  write_guides $flow_dir/grt/$design.guide
} else {
  load_corners grt func
  set_propagated_clock [all_clocks]
  source $rc_script
  set_routing_layers -signal $signal_layers
  read_guides $flow_dir/grt/$design.guide
  file mkdir $flow_dir/route

  # plain fill cells only, since decap cells break rule M1.b
  filler_placement $fill_cells
  global_connect
  check_placement

  detailed_route -output_drc $flow_dir/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  check_antennas -report_file $flow_dir/route/antennas.rpt

  global_connect
  check_supply_pins
  save_stage route
}
