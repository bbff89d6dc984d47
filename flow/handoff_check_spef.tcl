source flow/settings.tcl
set faults {}
set files {}

# capacitance unit of each file against the corner's scale
foreach {corner path} $argv {
  if {![dict exists $wire_cap_scale $corner]} { lappend faults "$corner: no capacitance scale in the settings"; continue }
  if {![file readable $path]} { lappend faults "$corner: no SPEF at $path"; continue }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line -indices {^\*C_UNIT\s+([0-9.eE+-]+)\s+PF\s*$} $text line unit]} {
    lappend faults "$corner: [file tail $path] has no capacitance unit in PF"
    continue
  }
  set value [string range $text {*}$unit]
  set scale [dict get $wire_cap_scale $corner]
  if {![string is double -strict $value] || abs($value - $scale) > 1e-9} {
    lappend faults "$corner: [file tail $path] has a capacitance unit of $value PF, sign-off takes $scale"
  }
  set nets [regexp -all -line {^\*D_NET } $text]
  if {!$nets} { lappend faults "$corner: [file tail $path] has no net" }
  dict set files $corner [list [file tail $path] $value $nets [string replace $text {*}$line ""]]
}
if {![dict size $files] && ![llength $faults]} { lappend faults "no SPEF given" }

# the same extraction in every file, the unit aside
set first [lindex [dict keys $files] 0]
dict for {corner item} $files {
  if {[lindex $item 3] ne [lindex [dict get $files $first] 3]} {
    lappend faults "$corner: [lindex $item 0] holds another extraction than [lindex [dict get $files $first] 0]"
  }
}

if {[llength $faults]} {
  foreach fault $faults { puts "FAIL spef $fault" }
  exit 1
}
set described [lmap {corner item} $files { format "%s %s PF" [lindex $item 0] [lindex $item 1] }]
puts "pass spef: [join $described {, }], one extraction of [lindex [dict get $files $first] 2] nets"
