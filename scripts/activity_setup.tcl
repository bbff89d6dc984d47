source flow/settings.tcl
foreach name {CHECK_DEF SPEF SAIF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "$name: no file [expr {[info exists ::env($name)] ? $::env($name) : {}}]" }
}

# typical corner, the routed layout with its parasitics and the activity of one run
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [corner_libs typical] { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
read_saif -scope miyako_pcl_tb/dut $::env(SAIF)

# the timer gives every ungated clock net the activity of its SDC clock and not that of the SAIF, so a run
# simulated at another period than constraints/func.sdc would be reported at the wrong clock rate
set clock_toggles [dict create]
foreach clock [all_clocks] { dict set clock_toggles [get_full_name [lindex [get_property $clock sources] 0]] {} }
set saif_stream [open $::env(SAIF)]
set saif_scale ""
set saif_duration ""
set in_nets 0
while {[gets $saif_stream line] >= 0} {
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> count unit]} {
    set saif_scale [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> saif_duration]} {
  } elseif {$line eq "(NET"} {
    set in_nets 1
  } elseif {$in_nets && $line eq ")"} {
    break
  } elseif {$in_nets && [regexp {^\((\S+) .*\(TC (\d+)\)\)} $line -> net toggles] && [dict exists $clock_toggles $net]} {
    dict set clock_toggles $net $toggles
  }
}
close $saif_stream
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set toggles [dict get $clock_toggles $port]
  if {$toggles eq "" || $saif_scale eq "" || $saif_duration eq ""} { error "$::env(SAIF): no toggles of $port" }
  set simulated [expr {$toggles / ($saif_duration * $saif_scale)}]
  set constrained [expr {2.0 / [sta::time_ui_sta [get_property $clock period]]}]
  if {abs($simulated - $constrained) > 0.005 * $constrained} {
    error [format "%s toggles at %.4e/s in the SAIF and at %.4e/s by the SDC clock, whose rate the power would take" $port $simulated $constrained]
  }
}

# the count of unannotated output pins that drive nothing, such as the open outputs of the spare cells, whose nets
# the simulated netlist leaves out
proc open_unannotated_pins {} {
  utl::redirectStringBegin
  report_activity_annotation -report_unannotated
  set listing [utl::redirectStringEnd]
  set count 0
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name]} continue
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} { error "unannotated pin $name is not in the design" }
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} { incr count }
  }
  return $count
}
