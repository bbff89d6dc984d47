source scripts/activity_setup.tcl
if {![info exists ::env(REPORT)]} { error "REPORT is not set" }

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
if {![llength $macros]} { error "no macros in $::env(CHECK_DEF)" }

set open_pins [open_unannotated_pins]
utl::redirectStringBegin
puts "== activity"
report_activity_annotation
puts "unloaded $open_pins"
puts "== design"
report_power -digits 6
puts "== macros"
report_power -digits 6 -instances $macros
puts "== end"
set text [utl::redirectStringEnd]
set report [open $::env(REPORT) w]
puts -nonewline $report $text
close $report
puts -nonewline $text
