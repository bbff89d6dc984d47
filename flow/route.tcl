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

  global_route -start_incremental
  repair_timing -setup

  # the sign-off extraction reads slews up to a fifth above this estimate, and repair left a few
  # nets within that fifth at a margin of 25%, so it keeps 40%
  repair_design -case_ports -slew_margin 40 -cap_margin 40
  macro_hold_uncertainty 1
  repair_timing -hold -hold_margin $hold_margin
  macro_hold_uncertainty 0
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
