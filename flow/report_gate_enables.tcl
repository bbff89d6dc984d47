source flow/common.tcl
source flow/corners.tcl
source flow/report_common.tcl
set database [env_or DATABASE $flow_dir/final/$design.odb]
set spef [env_or SPEF $flow_dir/final/$design.spef]
set reports [env_or REPORT_DIR $flow_dir/reports/gate_enables]
set gate_pattern [env_or GATE_CELLS $clock_gate_cell]
set ::clock_tree_built 1

load_layout $database func
add_mode bist
add_mode shift
file mkdir $reports
set wires [read_parasitics $spef [env_or WIRE_SCALE 0] $reports]

# enable pins of every clock gate, grouped as the specification counts them
set pins {}
foreach inst [get_cells *] {
  if {![string match $gate_pattern [get_property $inst ref_name]]} continue
  lappend pins [get_pins [get_full_name $inst]/GATE]
}
if {![llength $pins]} { fail "no cell of $gate_pattern" }
proc kind {name} {
  if {[regexp {^u_(baseline|fit|emission|hmm|pulse)\.(.*\.)?u_(e[0-9]+|stage|signature[01]|baseline[01]|gain|score)_gate\.} $name]} { return stage }
  if {[regexp {^(g_metric3\.)?u_[a-z0-9_]+\.u_clock_gate\.} $name]} { return unit }
  return other
}

set lines [list "gate enables of $database, $wires" "mode\tcorner\tcheck\tgates\tworst slack\tend\tstart"]
set worst {}
dict for {mode corners} $scenes {
  set_mode $mode
  dict for {corner scene} $corners {
    foreach check {max min} {
      set groups {stage {} unit {} other {}}
      set paths [find_timing_paths -to $pins -scenes $scene -path_delay $check -group_path_count [llength $pins] -endpoint_path_count 1]
      if {[llength $paths] != [llength $pins]} { fail "$mode $corner $check: [llength $paths] paths to [llength $pins] gate enables" }
      foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        dict lappend groups [kind $end] [list [get_property $path slack] $end [get_full_name [get_property $path startpoint]]]
      }
      foreach group {stage unit other} {
        set entries [lsort -real -index 0 [dict get $groups $group]]
        if {![llength $entries]} { fail "no $group gate among the cells of $gate_pattern" }
        lassign [lindex $entries 0] slack end start
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        lappend lines [format "%s\t%s\t%s %s gates\t%d\t%.3f\t%s\t%s" $mode $corner $name $group [llength $entries] $slack $end $start]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} { dict set worst $name [list $slack $mode $corner $end] }
      }
    }
  }
}
write_lines $reports/summary.txt $lines
puts [join $lines \n]
dict for {name entry} $worst {
  lassign $entry slack mode corner end
  if {$slack < 0} { fail [format "%s slack %.3f ns at %s in %s %s" $name $slack $end $mode $corner] }
  puts [format "pass worst %s slack of the gate enables %.3f ns at %s in %s %s" $name $slack $end $mode $corner]
}
