proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# layout from any folder
proc load_layout {path mode} {
  global tech_lef cell_lef macro_lefs scenes
  if {![file readable $path]} { fail "no layout at $path" }
  if {[file extension $path] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_def $path
  } else {
    read_db $path
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  }
  set_mode $mode
  read_constraints $mode
  set_propagated_clock [all_clocks]
  set scenes [dict create $mode {slow slow fast fast}]
}

# names in the file follow its DIVIDER line, which sign-off hands to the timer before it reads the file
# the layout tool has no command for the divider and matches names with / only, so any other divider stops the report
# with scaled set, each corner reads the file at the capacitance scale that the flow's own timing takes for it
proc read_parasitics {spef scaled folder} {
  global scenes wire_cap_scale
  if {![file readable $spef]} { fail "no parasitics at $spef" }
  set file [open $spef]
  set head [read $file 4096]
  close $file
  if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} { fail "$spef has no DIVIDER line" }
  if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $head -> unit unit_name]} { fail "$spef has no C_UNIT line" }
  set own [expr {[llength [info commands sta::set_path_divider]] > 0}]
  if {!$own && $divider ne "/"} { fail "$spef divides names with $divider, which the timer cannot match" }
  if {$scaled && ![info exists wire_cap_scale]} { fail "no wire_cap_scale in the settings to scale $spef by" }

  set reads [list [list $spef {}]]
  set described "capacitance unit $unit $unit_name as written"
  if {$scaled} {
    set file [open $spef]
    set text [read $file]
    close $file
    set reads {}
    set described "capacitance unit $unit $unit_name scaled"
    foreach corner {slow fast} {
      set scale [dict get $wire_cap_scale $corner]
      set copy $folder/[file tail $spef].$corner
      regsub -line {^\*C_UNIT\s+\S+} $text "*C_UNIT [expr {$unit * $scale}]" scaled_text
      set file [open $copy w]
      puts -nonewline $file $scaled_text
      close $file
      lappend reads [list $copy [lmap corners [dict values $scenes] { dict get $corners $corner }]]
      append described ", $corner $scale"
    }
  }

  if {$own} { sta::set_path_divider $divider }
  utl::redirectStringBegin
  set failed 0
  foreach item $reads {
    lassign $item path corners
    if {![llength $corners]} {
      if {[catch { read_spef $path } message]} { set failed 1 }
    } else {
      foreach corner $corners { if {!$failed && [catch { read_spef -corner $corner $path } message]} { set failed 1 } }
      file delete $path
    }
  }
  set text [utl::redirectStringEnd]
  if {$own} { sta::set_path_divider / }
  puts -nonewline $text
  if {$failed} { fail "$spef: $message" }
  set faults [regexp -all -inline -line {^.*(STA-\d+|Error).*$} $text]
  if {[llength $faults]} { fail "$spef does not match the layout, [llength $faults] messages, first: [lindex $faults 0]" }
  puts "parasitics $spef, divider $divider, $described"
  return $described
}

# drivers left without parasitics
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text]} { fail "cannot read report_parasitic_annotation" }
  set found {}
  foreach line [lrange [split $text \n] 1 end] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} continue
    dict set found [string map {\\ {}} $line] 1
  }
  return $found
}

proc routed_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc net_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  $iterm getNet
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}
