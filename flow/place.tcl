source flow/common.tcl
set pass $::env(PLACE_PASS)

if {$pass eq "first"} {
  load_stage pins func
  source $rc_script
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers

  repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
  repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
  global_placement -timing_driven -density $place_density

  save_stage place
} else {
  load_stage spares func
  source $rc_script
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers

  # cells of the scan chains join the placement around the fixed spare groups
  global_placement -incremental -timing_driven -density $place_density
  # legal before repair, since legalizing after it moved a decoder gate 230 um off a macro and across a middle row
  detailed_placement
  # The groups are topped up from legal positions, because legalizing can push a flop that global placement left
  # in a macro channel 70 um or more along it. The cells then give way to any group added.
  source flow/spare_topup.tcl
  detailed_placement
  estimate_parasitics -placement

  # a buffer at each port that switches
  # buffer_ports passes over the ports that case analysis holds in this mode, and scan switches them in another
  buffer_ports -buffer_cell $port_buffer_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[lsearch -glob $masters sg13g2_tie*] >= 0} continue
    if {![llength [lmap master $masters { expr {[get_property [get_lib_cells $master] is_buffer] ? [continue] : $master} }]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, 2 * $dbu), [[$block getDieArea] xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, 2 * $dbu), [[$block getDieArea] yMax] - 2 * $dbu)}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer
  }
  # repair in a mode that holds these ports takes their buffers for dead logic
  set_dont_touch [get_cells -quiet port_buffer*]

  # scan_en is held by case analysis here, so its tree needs -case_ports
  repair_design -case_ports -slew_margin 40
  repair_timing -setup -setup_margin $setup_margin_placed
  detailed_placement
  check_placement
  check_reach

  global_connect
  check_supply_pins
  check_power_grid -net VDD
  check_power_grid -net VSS
  check_constraints $flow_dir/placed/check_setup.rpt

  save_stage placed
  write_verilog $flow_dir/placed/$design.v
}
