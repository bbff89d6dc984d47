source flow/settings.tcl
set side $::env(SIDE)
set corner $::env(CORNER)

# the ports compared, by group
set input_groups {frame_valid frame_data[*] call_ready s_axi_awvalid s_axi_wdata[*]}
set output_groups {call_valid call_data[*] s_axi_rdata[*]}

# messages of a step that count as faults: any warning or error
proc quietly {what script} {
  utl::redirectStringBegin
  set failed [catch { uplevel 1 $script } message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set found [lmap line [split $text \n] { expr {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]|^(Warning|Error):} $line] ? $line : [continue]} }]
  if {$failed} { lappend found "error: $message" }
  if {[llength $found]} { error "$what:\n[join [lsort -unique $found] \n]" }
}

# the block's ports from the netlist's module header: {name direction range}
proc netlist_ports {path} {
  global design
  set file [open $path]
  set text [read $file]
  close $file
  set ports {}
  foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $text] {
    lappend ports [list $name $direction [string trim $range]]
  }
  if {![llength $ports]} { error "no ports in $path" }
  return $ports
}

read_lef $tech_lef
if {$side eq "flat"} {
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib [corner_libs $corner] { read_liberty $lib }
  quietly "netlist" { read_verilog $::env(NETLIST); link_design $design }
  quietly "spef" { read_spef $::env(SPEF) }
} else {
  # a top of one instance, each port of the block on a top port of the same name
  set ports [netlist_ports $::env(NETLIST)]
  set file [open $::env(TOP) w]
  puts $file "module ${design}_top ([join [lmap port $ports { lindex $port 0 }] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $file "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
  }
  puts $file "  $design u_block ([join [lmap port $ports { format .%s(%s) [lindex $port 0] [lindex $port 0] }] {, }]);"
  puts $file "endmodule"
  close $file
  quietly "abstract" { read_lef $::env(LEF) }
  quietly "model" { read_liberty $::env(LIB) }
  quietly "top" { read_verilog $::env(TOP); link_design ${design}_top }
}
quietly "constraints" { read_sdc $::env(SDC) }

proc worst {group delay direction} {
  set ports [get_ports $group]
  set paths [find_timing_paths {*}[expr {$direction eq "from" ? [list -from $ports] : [list -to $ports]}] \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return {} }
  return [lindex $paths 0]
}
set file [open $::env(OUT) w]
proc figure {group name value {where ""}} {
  global file
  puts $file [format "%s\t%s\t%s\t%s" $group $name [expr {$value eq "" ? "none" : [format %.3f $value]}] $where]
}
# the register pin at the other end of a path, inside the block
proc far_end {path direction} {
  if {$path eq "" || $::side ne "flat"} { return "" }
  get_full_name [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
}
foreach group $input_groups {
  foreach {delay name} {max setup_slack min hold_slack} {
    set path [worst $group $delay from]
    figure $group $name [expr {$path eq "" ? "" : [get_property $path slack]}] [far_end $path from]
  }
}
foreach group $output_groups {
  foreach {delay name} {max clock_to_output_max min clock_to_output_min} {
    set path [worst $group $delay to]
    # the launch edge is at 0 for both clocks, so the arrival at the port is the clock-to-output time
    figure $group $name [expr {$path eq "" ? "" : [get_property [lindex [get_property $path points] end] arrival]}] [far_end $path to]
    figure $group [string map {clock_to_output_max setup_slack clock_to_output_min hold_slack} $name] \
      [expr {$path eq "" ? "" : [get_property $path slack]}]
  }
}
# flat only: the capacitance unit of the parasitics read, and the clock's arrival at the register that the
# hand-off SDC counts each budget from
if {$side eq "flat"} {
  set file_spef [open $::env(SPEF)]
  set head [read $file_spef 4096]
  close $file_spef
  if {![regexp -line {^\*C_UNIT\s+(\S+\s+\S+)} $head -> unit]} { error "$::env(SPEF) has no capacitance unit" }
  puts $file [format "parasitics\tcapacitance_unit\t%s\t%s" $unit [file tail $::env(SPEF)]]
  set file_sdc [open $::env(REF_SDC)]
  set text [read $file_sdc]
  close $file_sdc
  set seen {}
  foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $seen $clock]} continue
    dict set seen $clock 1
    utl::redirectStringBegin
    report_arrival [get_pins $pin]
    set arrivals [utl::redirectStringEnd]
    if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrivals -> early late]} {
      figure $clock reference_latency [expr {($early + $late) / 2}] $pin
    }
  }
}
close $file
puts "wrote $::env(OUT)"
