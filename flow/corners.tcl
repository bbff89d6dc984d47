# repair and reports after the tree see both corners: slow for setup, fast for hold
proc load_corners {stage mode} {
  global flow_dir design scenes
  read_db $flow_dir/$stage/$design.odb
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  }
  set_mode $mode
  read_constraints $mode
  set scenes [dict create $mode {slow slow fast fast}]
}

# a further mode with a scene at each corner, so that repair sees its paths too
proc add_mode {mode} {
  global scenes
  set_mode $mode
  read_constraints $mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    dict set scenes $mode $corner ${mode}_$corner
  }
}

# latency of a rising clock edge at a pin, early and late averaged, or empty where the clock does not arrive
proc pin_latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2}
}

proc mean {values} {
  if {![llength $values]} { error "mean of nothing" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# latency at the clock pin of each register of a clock, by instance name
proc register_latencies {clock corner} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [pin_latency $pin $clock $corner]
    if {$time ne ""} { dict set found [get_full_name [$pin instance]] $time }
  }
  return $found
}

proc mean_latency {insts clock corner} {
  set all [register_latencies $clock $corner]
  mean [lmap inst $insts { expr {[dict exists $all $inst] ? [dict get $all $inst] : [continue]} }]
}

# worst slack, total negative slack and failing ends of each mode and corner
proc timing_summary {path} {
  global scenes
  set file [open $path w]
  dict for {mode corners} $scenes {
    dict for {corner scene} $corners {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set worst [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        set tns [tcl::mathop::+ 0.0 {*}[lmap end $ends { get_property $end slack }]]
        puts $file [format "%-6s %-5s %-6s wns %7.3f ns  tns %9.3f ns  failing %d" $mode $corner $check $wns $tns [llength $ends]]
      }
    }
  }
  close $file
  set file [open $path]
  puts -nonewline [read $file]
  close $file
}
