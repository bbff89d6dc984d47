source flow/common.tcl
source flow/corners.tcl
set stage $::env(STAGE)
set ::clock_tree_built 1
load_corners $stage func
set_propagated_clock [all_clocks]
add_mode bist
add_mode shift
set_mode func
source $rc_script
set_routing_layers -signal $signal_layers
switch $stage {
  cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  default { read_routed_wires $flow_dir/$stage/hold_report.wires }
}

# endpoint classes: the macros' inputs by kind, flops that an SRAM output reaches, scan inputs, the rest
proc endpoint_class {pin} {
  set inst [$pin instance]
  set name [get_property $pin lib_pin_name]
  if {[string match RM_* [get_property $inst ref_name]]} {
    if {[string match *BIST* $name]} { return sram_bist }
    if {[regexp {_(DIN|BM)} $name]} { return sram_data }
    if {[string match *_ADDR* $name]} { return sram_address }
    return sram_enable
  }
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {![$start is_top_level_port] && [string match RM_* [get_property [$start instance] ref_name]]} { return flop_from_sram }
  }
  if {$name in {SCD SCE}} { return scan }
  return other
}
set classes {sram_data sram_address sram_enable sram_bist flop_from_sram scan other}

# hold buffers by the class of the endpoints they delay
set block [ord::get_db_block]
set counts [dict create]
foreach class $classes { dict set counts $class 0 }
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set ends {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} { lappend next $load } else { lappend ends [get_pins [$load getName]/[[$iterm getMTerm] getName]] }
      }
    }
    set frontier $next
  }
  set class [expr {[llength $ends] ? [endpoint_class [lindex $ends 0]] : "other"}]
  dict incr counts $class
}

set report [open $flow_dir/report_$stage/hold_classes.txt w]
puts $report "hold buffers by endpoint class, stage $stage"
dict for {class count} $counts { puts $report [format "  %-15s %5d" $class $count] }
puts $report [format "  %-15s %5d" total [tcl::mathop::+ {*}[dict values $counts]]]
puts $report ""
puts $report "ends within 0.1 ns of a hold miss, and the worst hold slack, by mode, corner and class"
dict for {mode corners} $scenes {
  set_mode $mode
  dict for {corner scene} $corners {
    set worst [dict create]
    set near [dict create]
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.1] {
      set class [endpoint_class [get_property $path endpoint]]
      set slack [get_property $path slack]
      dict incr near $class
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
    }
    foreach class $classes {
      if {![dict exists $near $class]} continue
      puts $report [format "  %-5s %-4s %-15s ends %5d  worst %7.3f ns" $mode $corner $class [dict get $near $class] [dict get $worst $class]]
    }
  }
}

# the macro lead at each corner
puts $report ""
foreach corner {slow fast} {
  set macros [lmap pin [get_pins *u_macro/A_CLK] { pin_latency $pin core_clk $corner }]
  set flops [dict values [register_latencies core_clk $corner]]
  puts $report [format "  %-4s flops %.3f ns, macro clock pins %.3f ns, lead %.3f ns" $corner [mean $flops] [mean $macros] [expr {[mean $flops] - [mean $macros]}]]
}
close $report
set file [open $flow_dir/report_$stage/hold_classes.txt]
puts -nonewline [read $file]
close $file
