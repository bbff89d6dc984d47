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

# hold repair aims at hold_margin, and at macro_hold_margin into the SRAMs
# the timer lets a pin's uncertainty replace the clock's, so the macro clock pins get the clock's hold uncertainty plus the difference
proc macro_hold_uncertainty {on} {
  global scenes flow_dir macro_clock_pins macro_hold_margin hold_margin
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach mode [dict keys $scenes] {
    set_mode $mode
    if {!$on} {
      unset_clock_uncertainty -hold $pins
      continue
    }
    write_sdc $flow_dir/$mode.sdc.tmp
    set file [open $flow_dir/$mode.sdc.tmp]
    set found [regexp -all -inline -line {^set_clock_uncertainty -hold ([0-9.]+) \S+$} [read $file]]
    close $file
    file delete $flow_dir/$mode.sdc.tmp
    set clock_hold [tcl::mathfunc::max 0.0 {*}[lmap {line value} $found { set value }]]
    set_clock_uncertainty -hold [expr {$clock_hold + $macro_hold_margin - $hold_margin}] $pins
  }
  set_mode [lindex [dict keys $scenes] 0]
}

# the test inputs that every mode holds constant give their trees no slew in the timer, so repair would pass them by
# their case values are lifted around the electrical repair and put back after it
proc repair_electrical {slew_margin cap_margin} {
  global scenes
  set holds {}
  foreach mode [dict keys $scenes] {
    set file [open constraints/$mode.sdc]
    set text [read $file]
    close $file
    foreach {line value port} [regexp -all -inline {set_case_analysis ([01]) \[get_ports (\w+)\]} $text] {
      dict set holds $mode $port $value
    }
  }
  set static {}
  foreach port [dict keys [dict get $holds [lindex [dict keys $scenes] 0]]] {
    set everywhere 1
    foreach mode [dict keys $scenes] { if {![dict exists $holds $mode $port]} { set everywhere 0 } }
    if {$everywhere} { lappend static $port }
  }
  if {![llength $static]} { error "no port is held constant in every mode" }
  puts "electrical repair with the case values of [join $static {, }] lifted"
  foreach mode [dict keys $scenes] {
    set_mode $mode
    unset_case_analysis [get_ports $static]
  }
  repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
  foreach mode [dict keys $scenes] {
    set_mode $mode
    foreach port $static { set_case_analysis [dict get $holds $mode $port] [get_ports $port] }
  }
  set_mode [lindex [dict keys $scenes] 0]
}
