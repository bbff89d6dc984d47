source flow/common.tcl
set pass $::env(PLACE_PASS)

if {$pass eq "first"} {
  load_stage pdn func
  source $rc_script
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers

  repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
  repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
  global_placement -timing_driven -density $place_density

  save_stage place
} else {
  load_stage scan_stitch func
  source $rc_script
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers

  # cells of the scan chains join the placement
  global_placement -incremental -timing_driven -density $place_density
  estimate_parasitics -placement

  # scan_en is held by case analysis here, so its tree needs -case_ports
  repair_design -case_ports -slew_margin 40
  repair_timing -setup
  detailed_placement
  check_placement

  global_connect
  check_supply_pins
  check_power_grid -net VDD
  check_power_grid -net VSS
  check_constraints $flow_dir/placed/check_setup.rpt

  save_stage placed
  write_verilog $flow_dir/placed/$design.v
}
