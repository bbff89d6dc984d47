source flow/common.tcl
source flow/corners.tcl
source flow/report_common.tcl
set database [env_or DATABASE $flow_dir/final/$design.odb]
set spef [env_or SPEF $flow_dir/final/$design.spef]
set prefix [env_or REGS_PREFIX u_regs]
set reports [env_or REPORT_DIR $flow_dir/reports/regs_clock]
set ::clock_tree_built 1

if {![file readable $spef]} { fail "no parasitics at $spef" }
load_layout $database func
file mkdir $reports
set wires [read_parasitics $spef [env_or WIRE_SCALE 0] $reports]
set block [ord::get_db_block]
set fast [sta::find_scene fast]

# cell kinds by master
set kinds {}
proc kind {inst} {
  global kinds clock_gate_cell
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    set cell [lindex [get_lib_cells $master] 0]
    if {$master eq $clock_gate_cell} {
      dict set kinds $master gate
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      dict set kinds $master buffer
    } else {
      dict set kinds $master other
    }
  }
  dict get $kinds $master
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# gated nets below the gates
set roots {}
foreach inst [$block getInsts] {
  if {[string match $prefix.* [$inst getName]] && [kind $inst] eq "gate"} { lappend roots $inst }
}
set tree {}
set sinks {}
set frontier [lmap gate $roots { list [output_net $gate] $gate 0 }]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net gate depth
    if {$net eq "NULL" || [dict exists $tree [$net getName]]} continue
    dict set tree [$net getName] [list $net [$gate getName] $depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      switch [kind $load] {
        buffer { lappend next [list [output_net $load] $gate [expr {$depth + 1}]] }
        gate {
          dict set sinks [$load getName] $load
          if {![string match $prefix.* [$load getName]]} { lappend next [list [output_net $load] $load 0] }
        }
        default { dict set sinks [$load getName] $load }
      }
    }
  }
  set frontier $next
}
if {![dict size $tree]} { fail "no gated clock net under a clock gate named $prefix.*" }
puts "gates [llength $roots], gated nets [dict size $tree], sinks [dict size $sinks]"

# length, load and driver
set bare [unannotated_drivers]
set rows {}
set faults {}
dict for {name item} $tree {
  lassign $item net gate depth
  set driver ""
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  set length [routed_um $net]
  if {$length eq ""} { lappend faults "$name has no routed wire" }
  if {[dict exists $bare [string map {\\ {}} $driver]]} { lappend faults "$name has no parasitics" }
  set timed [sta::db_to_sta_net $net]
  set wire [expr {[$timed wire_capacitance $fast max] * 1e15}]
  set pins [expr {[$timed pin_capacitance $fast max] * 1e15}]
  lappend rows [list $name $gate $depth $driver $master $fanout $length $wire $pins [expr {$wire + $pins}]]
}
if {[llength $faults]} { fail "[llength $faults] gated nets unmeasured, first: [lindex $faults 0]" }

set lines [list [join {net gate buffers_above driver master fanout routed_um wire_ff pin_ff total_ff} \t]]
foreach row [lsort -real -decreasing -index 9 $rows] {
  lassign $row name gate depth driver master fanout length wire pins total
  lappend lines [join [list $name $gate $depth $driver $master $fanout [format %.1f $length] [format %.2f $wire] [format %.2f $pins] [format %.2f $total]] \t]
}
write_lines $reports/nets.tsv $lines
set longest [lindex [lsort -real -decreasing -index 6 $rows] 0]
set heaviest [lindex [lsort -real -decreasing -index 9 $rows] 0]

# hold at the fast corner
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  if {[string match $prefix.* $name]} { dict set sinks $name [$block findInst $name] }
}
set checks {}
dict for {name inst} $sinks {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {![sta::is_clock $pin]} { lappend checks $pin }
  }
}
if {![llength $checks]} { fail "no register or gate of $prefix to time" }
set ends [find_timing_paths -to $checks -scenes fast -path_delay min -group_path_count [llength $checks] -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { fail "none of the [llength $checks] check pins of $prefix has a timed hold path" }

set lines [list [join {end start slack_ns} \t]]
foreach end $ends {
  lappend lines [join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] [format %.4f [get_property $end slack]]] \t]
}
write_lines $reports/hold.tsv $lines
set worst [lindex $ends 0]
set worst_end [get_full_name [get_property $worst endpoint]]
report_checks -path_delay min -scenes fast -to [get_property $worst endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/worst_hold.txt

# summary
set lines {}
lappend lines "layout $database"
lappend lines "parasitics $spef, $wires"
lappend lines "capacitance at the fast corner from the parasitics: wire, plus the pins' Liberty loads in total_ff"
lappend lines "gates [llength $roots], gated nets [dict size $tree], sinks [dict size $sinks]"
foreach {label row} [list longest $longest largest $heaviest] {
  lassign $row name gate depth driver master fanout length wire pins total
  lappend lines [format "%-8s %-28s %7.1f um %7.1f fF (wire %.1f)  driver %s (%s)  fanout %d  under %s" $label $name $length $total $wire $driver $master $fanout $gate]
}
lappend lines [format "hold ends timed %d of %d check pins, fast corner" [llength $ends] [llength $checks]]
lappend lines [format "worst    %-45s from %-45s %7.3f ns" $worst_end [get_full_name [get_property $worst startpoint]] [get_property $worst slack]]
foreach end [lrange $ends 1 9] {
  lappend lines [format "         %-45s from %-45s %7.3f ns" [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] [get_property $end slack]]
}

# against another run
set other [env_or COMPARE_DIR ""]
if {$other ne ""} {
  foreach table {hold nets} {
    if {![file readable $other/$table.tsv]} { fail "no $table.tsv in $other to compare with" }
    set file [open $other/$table.tsv]
    set rows_there [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    set there($table) [dict create]
    foreach row $rows_there {
      set fields [split $row \t]
      dict set there($table) [lindex $fields 0] [lindex $fields end]
    }
  }
  set shifts {}
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {[dict exists $there(hold) $name]} { lappend shifts [list $name [expr {[get_property $end slack] - [dict get $there(hold) $name]}]] }
  }
  if {![llength $shifts]} { fail "no hold end in common with $other" }
  set loads {}
  foreach row $rows {
    set name [lindex $row 0]
    if {[dict exists $there(nets) $name]} { lappend loads [list $name [expr {[lindex $row 9] - [dict get $there(nets) $name]}]] }
  }
  set low [lindex [lsort -real -index 1 $shifts] 0]
  set high [lindex [lsort -real -index 1 $shifts] end]
  set moved [expr {abs([lindex $low 1]) >= abs([lindex $high 1]) ? $low : $high}]
  set worst_there [tcl::mathfunc::min {*}[dict values $there(hold)]]
  lappend lines "against $other"
  lappend lines [format "  worst hold slack %.4f ns here, %.4f ns there, %+.4f ns" [get_property $worst slack] $worst_there [expr {[get_property $worst slack] - $worst_there}]]
  lappend lines [format "  hold slack of %d common ends moves %+.3f to %+.3f ns, mean %+.3f ns" [llength $shifts] [lindex $low 1] [lindex $high 1] [mean [lmap shift $shifts { lindex $shift 1 }]]]
  lappend lines [format "  most at %s, %+.3f ns" {*}$moved]
  if {[llength $loads]} {
    set most [lindex [lsort -real -index 1 [lmap load $loads { list [lindex $load 0] [expr {abs([lindex $load 1])}] [lindex $load 1] }]] end]
    lappend lines [format "  load of %d common gated nets differs most on %s, %+.1f fF" [llength $loads] [lindex $most 0] [lindex $most 2]]
  }
}
write_lines $reports/summary.txt $lines
puts [join $lines \n]
