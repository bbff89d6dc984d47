source flow/settings.tcl
source flow/spare_cells.tcl
set flow_dir $::env(FLOW_DIR)
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "$flow_dir/synth"}]
set_thread_count $::env(THREADS)

proc read_kit {corner} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib [corner_libs $corner] { read_liberty $lib }
}

# cut resistances of the technology LEF
# the platform's RC script sets the vias ten times lower for its estimates, and a database saved after it keeps
# those values, so every extraction takes them from the LEF again
proc lef_cut_resistances {} {
  global tech_lef
  set file [open $tech_lef]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
      set layer ""
    }
  }
  if {[dict size $found] < 5} { error "$tech_lef: cut resistances of only [dict keys $found]" }
  return $found
}

proc extract_routed {} {
  global rcx_rules
  set tech [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistances] { [$tech findLayer $layer] setResistance $ohms }
  extract_parasitics -ext_model_file $rcx_rules
}

# routed wires for the timer, with each corner's capacitance scale, in every scene of the session
proc read_routed_wires {base} {
  global scenes wire_cap_scale
  extract_routed
  write_spef $base.spef
  set file [open $base.spef]
  set text [read $file]
  close $file
  file delete $base.spef
  foreach corner {slow fast} {
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT [dict get $wire_cap_scale $corner] PF" scaled]} {
      error "$base.spef has no capacitance unit of 1 PF"
    }
    set file [open ${base}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    dict for {mode corners} $scenes { read_spef -corner [dict get $corners $corner] ${base}_$corner.spef }
    file delete ${base}_$corner.spef
  }

  # the port budgets count from the register nearest the mean clock arrival, which the constraints pick when they
  # are read, so each mode reads them again on these wires, as sign-off does
  dict for {mode corners} $scenes {
    set_mode $mode
    read_constraints $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex [dict keys $scenes] 0]
}

# a constraint that names nothing is only a warning in the timer, so it stops the flow here
proc read_constraints {mode} {
  utl::redirectStringBegin
  set failed [catch { read_sdc constraints/$mode.sdc } message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} { error "constraints/$mode.sdc: $message" }
  set unmatched [regexp -all -inline -line {^.*STA-\d+\].* not found.*$} $text]
  if {[llength $unmatched]} { error "constraints/$mode.sdc names objects that do not exist:\n[join $unmatched \n]" }
}

proc check_constraints {report} {
  global async_inputs
  check_setup -verbose > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  lassign [spare_flops] spares faults
  set left_out 0
  foreach block [lrange [split [regsub -all -line {^Warning: } $text \x01] \x01] 1 end] {
    set lines [split [string trim $block] \n]
    set names [lmap line [lrange $lines 1 end] { string trim $line }]
    # spare flops have their clock tied, so they are unclocked and their inputs unconstrained
    set kept [lmap name $names { expr {[file dirname $name] in $spares ? [continue] : $name} }]
    incr left_out [expr {[llength $names] - [llength $kept]}]
    set names $kept
    if {![llength $names]} continue
    if {[string match "*missing set_input_delay*" [lindex $lines 0]]} {
      set names [lmap name $names { expr {$name in $async_inputs ? [continue] : $name} }]
      if {![llength $names]} continue
    }
    # the first stages of the synchronizers hear only the unclocked resets, which set_max_delay bounds
    if {[string match "*unconstrained endpoints*" [lindex $lines 0]]} {
      set names [lmap name $names {
        set starts [lmap start [get_fanin -to [get_pins $name] -startpoints_only] { get_full_name $start }]
        expr {[llength $starts] && ![llength [lmap start $starts { expr {$start in $async_inputs ? [continue] : $start} }]] ? [continue] : $name}
      }]
      if {![llength $names]} continue
    }
    lappend faults [join [list [lindex $lines 0] {*}$names] "\n  "]
  }
  puts "check_setup: $left_out pins of [llength $spares] spare flops left out"
  if {[llength $faults]} { error "check_setup:\n[join $faults \n]" }
}

proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
    }
  }
}

# macros by wrapper instance and master
proc find_macro {wrapper} {
  global macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "$wrapper: [llength $found] macros found in it" }
  set master [[lindex $found 0] getMaster]
  if {[$master getName] ne [dict get $macro_master $wrapper]} {
    error "$wrapper holds [$master getName], not [dict get $macro_master $wrapper]"
  }
  return [lindex $found 0]
}

proc box_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc load_stage {stage mode} {
  global flow_dir design
  read_db $flow_dir/$stage/$design.odb
  foreach lib [corner_libs slow] { read_liberty $lib }
  read_constraints $mode
}

proc save_stage {stage} {
  global flow_dir design
  file mkdir $flow_dir/$stage
  write_db $flow_dir/$stage/$design.odb
  write_def $flow_dir/$stage/$design.def
}
