source flow/settings.tcl
source scripts/spare_classes.tcl
set def $::env(CHECK_DEF)
set report $::env(REPORT)
set limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : 3.0}]
if {![file exists $def]} { error "no layout at $def" }

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_def $def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# extracted wires where the layout is routed, estimates from the placement before
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
# the extraction reaches the timer only through a parasitics file
if {$routed} {
  extract_parasitics -ext_model_file $rcx_rules
  set spef [file rootname $report].spef
  write_spef $spef
  # capacitance at the slow corner's scale, as sign-off reads it
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $wire_cap_scale slow] PF" text]} { error "$spef has no capacitance unit of 1 PF" }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
  read_spef $spef
} else {
  source $rc_script
  estimate_parasitics -placement
}

# latest arrival of the rising edge of a clock at a pin, derates included
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  return $found
}

# sinks: the clock pin of every flop and latch but the spares, whose clock is tied, and the refused spare-named flops,
# and every macro clock pin
sta::worst_slack_cmd max
lassign [spare_classes] spares used refused
foreach name [lsort $used] { puts "used spare $name counted as functional" }
set left_out [concat $spares [dict keys $refused]]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $clock_gate_cell || [$inst getName] in $left_out} continue
  lappend sinks flop [get_full_name $pin]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins} { lappend sinks macro [$inst getName]/[[$iterm getMTerm] getName] }
  }
}

# clock gates between the clock port and a sink
proc gate_levels {pin} {
  global clock_gate_cell
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set levels 0
  for {set step 0} {$step < 100} {incr step} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return $levels }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
      incr levels
      set iterm [$inst findITerm CLK]
    } else {
      set inputs [lmap candidate [$inst getITerms] { expr {[$candidate isInputSignal] ? $candidate : [continue]} }]
      if {[llength $inputs] != 1} { error "$name: clock path passes [$inst getName] ([[$inst getMaster] getName]) with [llength $inputs] inputs" }
      set iterm [lindex $inputs 0]
    }
  }
  error "$name: no clock port within 100 cells"
}

set file [open $report w]
puts $file "kind\tpin\tgates\tlatency_ns"
set level_worst {}
set worst {flop 0.0 macro 0.0}
set count {flop 0 macro 0}
set over {flop 0 macro 0}
set missing {}
foreach {kind name} $sinks {
  set pin [get_pins $name]
  set time [expr {[llength $pin] ? [latency $pin] : ""}]
  if {$time eq ""} {
    lappend missing $name
    puts $file "$kind\t$name\t-\tnone"
    continue
  }
  set levels [gate_levels $pin]
  puts $file [format "%s\t%s\t%d\t%.4f" $kind $name $levels $time]
  dict lappend level_worst $levels $time
  dict incr count $kind
  if {$time > [dict get $worst $kind]} { dict set worst $kind $time }
  if {$time > $limit} { dict incr over $kind }
}
close $file

set expected_macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach mterm [[$inst getMaster] getMTerms] { if {[$mterm getName] in $macro_clock_pins} { incr expected_macro_pins } }
}
set failures 0
proc result {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} { incr ::failures }
}
foreach kind {flop macro} {
  result [expr {[dict get $count $kind] > 0 && [dict get $over $kind] == 0}] \
    [format "%-5s %5d clock pins, worst %.3f ns, %d over %.2f ns" $kind [dict get $count $kind] [dict get $worst $kind] [dict get $over $kind] $limit]
}
foreach levels [lsort -integer [dict keys $level_worst]] {
  set times [dict get $level_worst $levels]
  puts [format "     %d clock gates: %5d sinks, %.3f to %.3f ns" $levels [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
result [expr {[dict get $count macro] == $expected_macro_pins}] "macro clock pins timed: [dict get $count macro] of $expected_macro_pins"
result [expr {![llength $missing]}] "[llength $missing] sinks with no clock arrival [lrange $missing 0 4]"
result [expr {![dict size $refused]}] "[llength $spares] spare flops left out, [llength $used] used spares counted, [dict size $refused] refused [join [lrange [dict values $refused] 0 2] ", "]"
puts "[expr {$failures ? "FAIL" : "pass"}] clock insertion delay at the slow corner: $failures failures"
if {$failures} { exit 1 }
