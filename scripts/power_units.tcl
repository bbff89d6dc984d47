source scripts/activity_setup.tcl
if {![info exists ::env(REPORT)]} { error "REPORT is not set" }

set scene [sta::cmd_scene]
set report [open $::env(REPORT) w]

set open_pins [open_unannotated_pins]
utl::redirectStringBegin
report_activity_annotation
puts "unloaded $open_pins"
report_power -digits 6
set text [utl::redirectStringEnd]
puts $report "== activity"
puts -nonewline $report $text

# each cell as the timer groups it: macro, clock when every output carries a clock, register when it has a
# register clock pin, and logic otherwise
# the parent is the cell or port that drives the clock input, and the duty of a clock cell is the share of its
# clock's cycles in which its output pulses
puts $report "== instances"
puts $report "# name master group internal switching leakage total parent duty"
set count 0
foreach inst [get_cells *] {
  # fill cells have no power to report
  set power [sta::instance_power $inst $scene]
  if {[lindex $power 0] == 0.0 && [lindex $power 1] == 0.0 && [lindex $power 2] == 0.0} { continue }
  set clock 1
  set register 0
  set clock_input {}
  set clock_output {}
  foreach pin [get_pins -of_objects $inst] {
    set carries [expr {[get_property $pin clocks] ne ""}]
    if {[get_property $pin direction] eq "output"} {
      if {$carries} { set clock_output $pin } else { set clock 0 }
    } else {
      if {[get_property $pin is_register_clock]} { set register 1 }
      if {$carries && $clock_input eq ""} { set clock_input $pin }
    }
  }
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    set group macro
  } else {
    set group [expr {$clock ? "clock" : ($register ? "register" : "logic")}]
  }

  set parent -
  if {$group ne "logic" && $clock_input ne ""} {
    set net [get_nets -quiet -of_objects $clock_input]
    if {$net ne ""} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set parent [get_full_name [get_cells -of_objects $driver]]
      }
      foreach driver [get_ports -quiet -of_objects $net -filter "direction==input"] {
        set parent port:[get_full_name $driver]
      }
    }
  }
  set duty -
  if {$group eq "clock" && $clock_output ne ""} {
    set period [sta::time_ui_sta [get_property [lindex [get_property $clock_output clocks] 0] period]]
    set density [lindex [get_property $clock_output activity] 0]
    set duty [format %.4f [expr {$density * $period / 2.0}]]
  }
  puts $report [format "%s %s %s %.6e %.6e %.6e %.6e %s %s" [get_full_name $inst] [get_property $inst ref_name] $group {*}$power $parent $duty]
  incr count
}
puts $report "== end $count"
close $report
puts "wrote $count cells to $::env(REPORT)"
