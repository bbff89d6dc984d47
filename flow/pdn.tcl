source flow/common.tcl
load_stage scan_swap func

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offset clear of the macros' sides inside the core, the largest smallest clearance on a 0.01 um step
# the straps of the two nets alternate, so one stands every half pitch
if {$strap_offset eq "derive"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_right [expr {double([$core xMax]) / $dbu}]
  set sides {}
  foreach wrapper [dict keys $macro_master] {
    foreach x [lmap index {0 2} { lindex [box_um [find_macro $wrapper]] $index }] {
      if {$x - $core_left > 0.5 && $core_right - $x > 0.5} { lappend sides $x }
    }
  }
  set spacing [expr {$strap_pitch / 2}]
  set best_clearance -1
  for {set step 0} {$step < round($spacing * 100)} {incr step} {
    set offset [expr {$step / 100.0}]
    set clearance 1e9
    foreach x $sides {
      set nearest [expr {round(($x - $core_left - $offset) / $spacing)}]
      set centre [expr {$core_left + $offset + $nearest * $spacing}]
      set clearance [expr {min($clearance, max(0.0, abs($x - $centre) - $strap_width / 2))}]
    }
    if {$clearance > $best_clearance + 1e-6} {
      set best_clearance $clearance
      set strap_offset $offset
    }
  }
  if {$best_clearance < $strap_side_clearance} {
    error [format "no strap offset keeps %.1f um from the macros' sides, at best %.2f um at %.2f" $strap_side_clearance $best_clearance $strap_offset]
  }
  puts [format "strap offset %.2f um, %.2f um from the nearest of %d macro sides" $strap_offset $best_clearance [llength $sides]]
}

# rails and north-south straps over the whole core
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] -max_columns $strap_via_columns

# east-west straps across the macros' Metal4 supply pins
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macros -layers [list $macro_strap_layer $strap_layer]

pdngen

# taps on the north edge, evenly spread over each net's straps
# the grid makes pins wherever a strap meets the die edge, so those give way to the taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [[$block getDieArea] yMax]
set layer [[[ord::get_db] getTech] findLayer $strap_layer]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer || [$wire yMax] < $top} continue
      lappend straps [list [$wire xMin] [$wire xMax]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] < $supply_taps} { error "$name has [llength $straps] straps for $supply_taps taps" }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  $bterm setSigType $type
  $bterm setIoType INOUT
  for {set i 0} {$i < $supply_taps} {incr i} {
    lassign [lindex $straps [expr {round($i * ([llength $straps] - 1) / double($supply_taps - 1))}]] x0 x1
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 [expr {$top - round($supply_tap_length * $dbu)}] $x1 $top
    $pin setPlacementStatus FIRM
  }
}

check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
