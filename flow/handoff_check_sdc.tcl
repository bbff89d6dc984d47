source flow/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set faults 0

# runs a script and gives back its messages; any warning or error counts against it
proc quietly {what script} {
  global faults
  utl::redirectStringBegin
  set failed [catch { uplevel 1 $script } message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set found [lmap line [split $text \n] { expr {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]|^(Warning|Error):} $line] ? $line : [continue]} }]
  if {$failed} { lappend found "error: $message" }
  foreach line [lsort -unique $found] {
    puts "FAIL $what: $line"
    incr faults
  }
  return [expr {!$failed}]
}

foreach name {NETLIST SPEF} {
  if {![file exists $::env($name)]} { puts "FAIL no $name at $::env($name)"; exit 1 }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty $lib }
if {![quietly "netlist $::env(NETLIST)" { read_verilog $::env(NETLIST); link_design $design }]} { exit 1 }
quietly "spef $::env(SPEF)" { read_spef $::env(SPEF) }

set sdc $::env(SDC)
if {![file exists $sdc]} { puts "FAIL no SDC at $sdc"; exit 1 }
set before $faults
quietly "sdc $sdc" { read_sdc $sdc }
set clocks [lmap clock [all_clocks] { get_name $clock }]
set propagated [lmap clock [all_clocks] { expr {[get_property $clock is_propagated] ? [get_name $clock] : [continue]} }]
if {![llength $clocks]} { puts "FAIL sdc $sdc: no clock"; incr faults }
if {[llength $propagated] != [llength $clocks]} { puts "FAIL sdc $sdc: clocks {$clocks}, propagated only {$propagated}"; incr faults }
set delays [llength [regexp -all -inline -line {^set_(input|output)_delay } [read [set file [open $sdc]]][close $file]]]
if {!$delays} { puts "FAIL sdc $sdc: no port delay"; incr faults }
if {$faults == $before} {
  puts "pass sdc $sdc: clocks {$clocks} propagated, [expr {$delays / 2}] set_input_delay and set_output_delay lines, read with [file tail $::env(NETLIST)] and [file tail $::env(SPEF)] without a warning"
}
if {$faults} {
  puts "FAIL $faults faults"
  exit 1
}
