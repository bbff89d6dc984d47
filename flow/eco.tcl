source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners route func
set_propagated_clock [all_clocks]
add_mode bist
add_mode shift
set_mode func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
set eco $flow_dir/eco
file mkdir $eco

proc limit_report {path} {
  global scenes
  set file [open $path w]
  dict for {mode corners} $scenes {
    set_mode $mode
    dict for {corner scene} $corners {
      puts $file "== $mode $corner"
      puts $file [string trim [report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators -digits 4]]
    }
  }
  close $file
  set_mode func
}

proc placement_snapshot {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# routed parasitics
read_routed_wires $eco/wires_before
timing_summary $eco/before.txt
limit_report $eco/limits_before.txt

# repairs against the routed wires
remove_fillers
global_route -start_incremental
set before [placement_snapshot]
repair_electrical $electrical_slew_margin $electrical_cap_margin
repair_timing -setup -setup_margin $setup_margin_routed
macro_hold_uncertainty 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
macro_hold_uncertainty 0

# only new and resized cells move into place
set block [ord::get_db_block]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement
set after [placement_snapshot]
dict for {name state} $before {
  if {[dict exists $after $name] && [dict get $after $name] ne $state} { lappend changed [$block findInst $name] }
}

# every net on a changed cell is routed again
set nets {}
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength [lsort -unique $changed]] cells changed or moved, [dict size $nets] nets routed again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $eco/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $eco/antennas.rpt

read_routed_wires $eco/wires_after
timing_summary $eco/after.txt
limit_report $eco/limits_after.txt

global_connect
check_supply_pins
save_stage eco
