source flow/common.tcl
source flow/corners.tcl
source flow/report_common.tcl
set database [env_or DATABASE $flow_dir/final/$design.odb]
set spef [env_or SPEF $flow_dir/final/$design.spef]
set reports [env_or REPORT_DIR $flow_dir/reports/cross]
set peak_pattern [env_or PEAK_FLOPS {u_call_queue.queue_peak\[*}]
set word_pattern [env_or WORD_FLOPS {u_regs.register_word\[%d\]*}]
set gate_pin [env_or PEAK_GATE_PIN u_call_queue.u_peak_gate.u_cell/GATE]
set decode_pattern [env_or DECODE_FLOPS u_regs.*]
set ::clock_tree_built 1

if {![file readable $spef]} { fail "no parasitics at $spef" }
load_layout $database func
add_mode bist
add_mode shift
set_mode func
file mkdir $reports
set wires [read_parasitics $spef [env_or WIRE_SCALE 0] $reports]
set block [ord::get_db_block]

proc registers {pattern} {
  lmap inst [all_registers -cells] { expr {[string match $pattern [get_full_name $inst]] ? $inst : [continue]} }
}

proc data_pin {inst} {
  set iterm [[sta::sta_to_db_inst $inst] findITerm D]
  if {$iterm eq "NULL"} { fail "[get_full_name $inst] has no D pin" }
  sta::db_to_sta_pin $iterm
}

# ends of the two crossings
set peak_flops [registers $peak_pattern]
if {![llength $peak_flops]} { fail "no register matches $peak_pattern" }
set decode_flops [registers $decode_pattern]
if {![llength $decode_flops]} { fail "no register matches $decode_pattern" }
set word_pins {}
foreach bit {0 1 2 3 4} {
  set found [registers [format $word_pattern $bit]]
  if {[llength $found] != 1} { fail "[llength $found] registers match [format $word_pattern $bit]" }
  lappend word_pins [data_pin [lindex $found 0]]
}
set gate [lindex [split $gate_pin /] 0]
set gate_iterm [expr {[$block findInst $gate] eq "NULL" ? "NULL" : [[$block findInst $gate] findITerm [lindex [split $gate_pin /] 1]]}]
if {$gate_iterm eq "NULL"} { fail "no pin $gate_pin" }
set checks [list peak_to_word $peak_flops $word_pins]
lappend checks run_start_to_gate $decode_flops [list [sta::db_to_sta_pin $gate_iterm]]
lappend checks run_start_to_peak $decode_flops [lmap flop $peak_flops { data_pin $flop }]

# worst setup path per end
set rows [list [join {mode check end start slack_ns} \t]]
set faults {}
set worst_paths {}
set paths_file [open $reports/paths.txt w]
dict for {mode corners} $scenes {
  set_mode $mode
  set scene [dict get $corners slow]
  foreach {check from ends} $checks {
    set worst ""
    foreach end $ends {
      set found [find_timing_paths -from $from -to $end -scenes $scene -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $found]} {
        set open [find_timing_paths -from $from -to $end -scenes $scene -path_delay max -group_path_count 1 -unconstrained]
        lappend faults "$mode $check [get_full_name $end]: [expr {[llength $open] ? "not timed" : "no path"}]"
        lappend rows [join [list $mode $check [get_full_name $end] - [expr {[llength $open] ? "untimed" : "none"}]] \t]
        continue
      }
      set path [lindex $found 0]
      lappend rows [join [list $mode $check [get_full_name $end] [get_full_name [get_property $path startpoint]] [format %.4f [get_property $path slack]]] \t]
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
      dict set worst_paths $mode $check [get_full_name $end] $path
    }
    if {$worst eq ""} continue
    dict set summary $mode $check $worst
    puts $paths_file "== $mode $check"
    with_output_to_variable text { report_checks -from $from -to [get_property $worst endpoint] -scenes $scene -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 }
    puts $paths_file $text
  }
}
close $paths_file
set_mode func
write_lines $reports/ends.tsv $rows
if {[llength $faults]} {
  foreach fault $faults { puts "FAIL $fault" }
  exit 1
}

# routed nets of the worst paths
proc path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    set net [net_of [get_property $point pin]]
    if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
  }
  return $nets
}
set crossings {}
foreach check {peak_to_word run_start_to_gate run_start_to_peak} {
  dict set crossings $check [path_nets [dict get $summary func $check]]
}
set shared [lmap net [dict get $crossings run_start_to_gate] { expr {$net in [dict get $crossings run_start_to_peak] ? $net : [continue]} }]

set dbu [$block getDbUnitsPerMicron]
set lines [list [join {check net driver x_um y_um routed_um run_start_shared} \t]]
set long {}
dict for {check nets} $crossings {
  set total 0.0
  set longest {"" 0.0}
  foreach net $nets {
    set length [routed_um $net]
    if {$length eq ""} { lappend faults "[$net getName] has no routed wire"; continue }
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set name [expr {$driver eq "" ? "port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    lassign [expr {$driver eq "" ? {0 0} : [[$driver getInst] getLocation]}] x y
    set x [format %.0f [expr {$x / double($dbu)}]]
    set y [format %.0f [expr {$y / double($dbu)}]]
    set both [expr {$net in $shared}]
    lappend lines [join [list $check [$net getName] $name $x $y [format %.1f $length] $both] \t]
    if {$length >= 100.0 && !($both && $check eq "run_start_to_peak")} { lappend long [format "  %-18s %-26s %7.1f um  driver %s at %s, %s um%s" $check [$net getName] $length $name $x $y [expr {$both ? ", on both run_start paths" : ""}]] }
    if {$length > [lindex $longest 1]} { set longest [list [$net getName] $length] }
    set total [expr {$total + $length}]
  }
  dict set totals $check [list [llength $nets] $total {*}$longest]
}
write_lines $reports/nets.tsv $lines

# summary
set lines [list "layout $database" "parasitics $spef, $wires" "worst setup slack at the slow corner, ns"]
dict for {mode found} $summary {
  dict for {check path} $found {
    lappend lines [format "%-6s %-18s %7.3f  %s -> %s" $mode $check [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
lappend lines "routed nets on the worst path in func"
dict for {check counted} $totals {
  lappend lines [format "%-18s %2d nets %7.1f um, longest %s %.1f um" $check {*}$counted]
}
lappend lines "nets of 100 um or more"
lappend lines {*}$long
write_lines $reports/summary.txt $lines
puts [join $lines \n]
foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} { exit 1 }
