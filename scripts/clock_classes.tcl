foreach name {CHECK_DEF SPEF SAIF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {CHECK_DEF SPEF SAIF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    puts "FAIL $name: no file $::env($name)"
    exit 1
  }
}
if {[catch {source scripts/activity_setup.tcl} error]} {
  puts "FAIL $error"
  exit 1
}
set scene [sta::cmd_scene]

# simulated toggles of the nets of the top scope, as written by scripts/pin_activity.py
set timescales {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
set saif_nets [dict create]
set timescale ""
set duration ""
set stream [open $::env(SAIF)]
set inside 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> count unit]} {
    set timescale [expr {$count * [dict get $timescales $unit]}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
  } elseif {$line eq "(NET"} {
    set inside 1
  } elseif {$inside && $line eq ")"} {
    break
  } elseif {$inside && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)} $line -> net t0 t1 tx tc]} {
    dict set saif_nets [regsub -all {\\(.)} $net {\1}] [list $t1 $tx $tc]
  }
}
close $stream
if {$timescale eq "" || $duration eq "" || $duration == 0} {
  puts "FAIL $::env(SAIF): no TIMESCALE or DURATION"
  exit 1
}
if {![dict size $saif_nets]} {
  puts "FAIL $::env(SAIF): no nets in the top scope"
  exit 1
}
set window [expr {$duration * $timescale}]

proc net_name {net} { regsub -all {\\} [get_full_name $net] {} }

proc saif_rate {net} {
  global saif_nets window
  set name [net_name $net]
  if {![dict exists $saif_nets $name]} { return {- - -} }
  lassign [dict get $saif_nets $name] t1 tx tc
  list $tc [expr {$tc / $window}] $tx
}

# clock cells as the timer groups them, with a clock on every output and no macro
proc clock_cell {inst} {
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} { return 0 }
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    if {[get_property $pin clocks] eq ""} { return 0 }
  }
  return 1
}

set cells [dict create]
foreach inst [get_cells *] {
  set power [sta::instance_power $inst $scene]
  if {[lindex $power 0] == 0.0 && [lindex $power 1] == 0.0 && [lindex $power 2] == 0.0} { continue }
  if {[clock_cell $inst]} { dict set cells [get_full_name $inst] [list [get_property $inst ref_name] $power $inst] }
}

# walk each clock from its port, one net at a time
# a clock gate starts a gated tree, and a net that clocks a standard-cell register is a leaf whatever lies above it
set net_class [dict create]
set net_object [dict create]
set net_driver [dict create]
set net_gated [dict create]
set net_port [dict create]
set net_children [dict create]
set net_sinks [dict create]
set cell_class [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {[dict exists $net_gated $name]} continue
    dict set net_gated $name 0
    dict set net_object $name $net
    dict set net_port $name [get_full_name $source]
    dict set net_driver $name "port:[get_full_name $source] -"
    lappend queue $net
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $net]
  set gated [dict get $net_gated $name]
  set sinks {}
  set children {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      lappend sinks macro
      continue
    }
    if {$master in $clock_gate_cell} {
      lappend sinks gate
      dict set cell_class $inst_name [expr {$gated ? "stage_gate" : "unit_gate"}]
      set next_gated 1
    } elseif {[dict exists $cells $inst_name]} {
      set next_gated $gated
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks register
      continue
    } else {
      lappend sinks other
      continue
    }
    foreach out [get_pins -of_objects $inst -filter "direction==output"] {
      # an output left open, as on a leaf tap, gives NULL
      set next [get_nets -quiet -of_objects $out]
      if {$next eq "" || $next eq "NULL"} continue
      set next_name [get_full_name $next]
      if {[dict exists $net_gated $next_name]} continue
      dict set net_gated $next_name $next_gated
      dict set net_object $next_name $next
      dict set net_port $next_name [dict get $net_port $name]
      dict set net_driver $next_name "$inst_name $master"
      lappend children $next_name
      lappend queue $next
    }
  }
  dict set net_children $name $children
  dict set net_sinks $name [lsort -unique $sinks]
  if {"register" in $sinks} {
    dict set net_class $name leaf
  } else {
    dict set net_class $name [expr {$gated ? "gated" : "trunk"}]
  }
}

# ungated nets by what they lead to, so that the macro branch stands apart from the register trunk
proc reaches {name} {
  global net_children net_sinks net_class reached
  if {[dict exists $reached $name]} { return [dict get $reached $name] }
  set kinds [dict get $net_sinks $name]
  foreach child [dict get $net_children $name] {
    if {[dict get $net_class $child] eq "trunk"} { lappend kinds {*}[reaches $child] } else { lappend kinds gate }
  }
  set kinds [lsort -unique $kinds]
  dict set reached $name $kinds
  return $kinds
}
set reached [dict create]
proc branch {name} {
  global net_class net_port net_driver net_gated
  set port [dict get $net_port $name]
  switch [dict get $net_class $name] {
    trunk {
      if {[string match port:* [lindex [dict get $net_driver $name] 0]]} { return "$port:port" }
      return [expr {[reaches $name] eq "macro" ? "$port:macros" : "$port:registers"}]
    }
    leaf { return [expr {[dict get $net_gated $name] ? "$port:gated" : "$port:ungated"}] }
    default { return $port }
  }
}

# each cell takes the class of the net that it drives, since the timer books that net's switching on it
set driven [dict create]
set cell_net [dict create]
dict for {name driver} $net_driver {
  set inst [lindex $driver 0]
  if {![string match port:* $inst]} { dict lappend driven $inst $name }
}
dict for {inst record} $cells {
  if {[dict exists $cell_class $inst]} continue
  if {[dict exists $driven $inst]} {
    set net [lindex [dict get $driven $inst] 0]
    dict set cell_class $inst [dict get $net_class $net]
  } else {
    # cells that drive no net, such as antenna diodes and leaf taps, go with the clock net that they hang on
    dict set cell_class $inst off_clock
    foreach pin [get_pins -of_objects [lindex $record 2]] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL" && [dict exists $net_class [get_full_name $net]]} {
        dict set cell_class $inst [dict get $net_class [get_full_name $net]]
        dict set cell_net $inst [get_full_name $net]
      }
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "== inputs"
foreach name {CHECK_DEF SPEF SAIF} { puts $report "[string tolower $name] $::env($name)" }

puts $report "== window"
puts $report [format "duration %s timescale_s %.3e window_ns %.3f" $duration $timescale [expr {$window * 1e9}]]
foreach clock [all_clocks] {
  set period [sta::time_ui_sta [get_property $clock period]]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lassign [saif_rate [get_nets $port]] toggles
  puts $report [format "clock %s period_ns %.4f saif_toggles %s cycles_by_toggles %s cycles_by_duration %.2f" \
    [get_full_name $clock] [expr {$period * 1e9}] $toggles \
    [expr {$toggles eq "-" ? "-" : $toggles / 2.0}] [expr {$window / $period}]]
}

puts $report "== nets"
puts $report "# name class branch driver master fanout pin_f wire_f density duty origin saif_toggles saif_density saif_x_ps"
set mismatches {}
set no_saif {}
dict for {name class} $net_class {
  set net [dict get $net_object $name]
  lassign [dict get $net_driver $name] driver master
  if {[string match port:* $driver]} {
    set activity [get_property [get_ports [string range $driver 5 end]] activity]
  } else {
    set activity [get_property [lindex [get_pins -of_objects [lindex [dict get $cells $driver] 2] -filter "direction==output"] 0] activity]
  }
  lassign $activity density duty origin
  lassign [saif_rate $net] toggles saif_density tx
  if {$toggles eq "-"} {
    lappend no_saif $name
  } elseif {abs($density - $saif_density) > 0.005 * max($density, $saif_density) + 1.0} {
    lappend mismatches [format "%s %s %.5e/s against %.5e/s in the SAIF" $name $origin $density $saif_density]
  }
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  puts $report [format "%s %s %s %s %s %d %.4f %.4f %.6e %.4f %s %s %s %s" $name $class [branch $name] $driver $master \
    $fanout [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}] \
    $density $duty $origin $toggles [expr {$saif_density eq "-" ? "-" : [format %.6e $saif_density]}] \
    [expr {$tx eq "-" ? "-" : round($tx * $timescale * 1e12)}]]
}

puts $report "== cells"
puts $report "# name master class branch internal switching leakage total"
set sums [dict create]
dict for {inst record} $cells {
  lassign $record master power
  set class [dict get $cell_class $inst]
  set label $class
  if {[dict exists $driven $inst]} {
    set label [branch [lindex [dict get $driven $inst] 0]]
  } elseif {[dict exists $cell_net $inst]} {
    set label [branch [dict get $cell_net $inst]]
  }
  puts $report [format "%s %s %s %s %.6e %.6e %.6e %.6e" $inst $master $class $label {*}$power]
  dict set sums $class [lmap old [expr {[dict exists $sums $class] ? [dict get $sums $class] : {0 0 0 0}}] new $power { expr {$old + $new} }]
}

set design [sta::design_power $scene]
puts $report "== groups"
foreach group {design sequential combinational clock macro pad} index {0 4 8 12 16 20} {
  puts $report [format "%s %.6e %.6e %.6e %.6e" $group {*}[lrange $design $index [expr {$index + 3}]]]
}

# every class must hold cells, and the classes must give the timer's clock group
set failures {}
foreach class {trunk unit_gate gated leaf} {
  if {![dict exists $sums $class]} { lappend failures "class $class has no cells" }
}
set total 0.0
dict for {class power} $sums { set total [expr {$total + [lindex $power 3]}] }
set clock_group [lindex $design 15]
if {abs($total - $clock_group) > 0.001 * abs($clock_group)} {
  lappend failures [format "the classes add up to %.6f mW, the clock group of the report to %.6f mW" [expr {$total * 1e3}] [expr {$clock_group * 1e3}]]
}
foreach line [lrange $mismatches 0 4] { lappend failures "clock activity differs from the simulation on $line" }
if {[llength $mismatches] > 5} { lappend failures "[expr {[llength $mismatches] - 5}] more clock nets differ from the simulation" }
if {[llength $no_saif]} { lappend failures "[llength $no_saif] clock nets have no SAIF record, such as [lindex $no_saif 0]" }

puts $report "== check"
puts $report [format "classes %.6e clock_group %.6e" $total $clock_group]
foreach failure $failures { puts $report "FAIL $failure" }
if {![llength $failures]} { puts $report [format "PASS %d clock nets in classes that add up to the clock group, %.4f mW" [dict size $net_class] [expr {$clock_group * 1e3}]] }
close $report

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts [format "PASS %d clock nets, %d clock cells, %.4f mW in the clock group, written to %s" [dict size $net_class] [dict size $cells] [expr {$clock_group * 1e3}] $::env(REPORT)]
