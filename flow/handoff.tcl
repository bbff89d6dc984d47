source flow/common.tcl
set handoff $::env(HANDOFF_DIR)
set view $::env(VIEW)
file mkdir $handoff
read_db $flow_dir/final/$design.odb

# netlist with the supply connections, for LVS at the chip; the plain netlist is the flow's own
if {$view eq "netlist"} {
  write_verilog -include_pwr_gnd $handoff/${design}_pg.v.tmp
  file rename -force $handoff/${design}_pg.v.tmp $handoff/${design}_pg.v
  exit
}

# parasitics of each corner from one extraction, with the capacitance unit set to the corner's sign-off scale
# the rules hold one process corner, and sign-off and the flow's own timing scale them in the same way
if {$view eq "spef"} {
  extract_routed
  write_spef $handoff/$design.spef.tmp
  set file [open $handoff/$design.spef.tmp]
  set text [read $file]
  close $file
  file delete $handoff/$design.spef.tmp
  foreach corner {slow typical fast} {
    set scale [dict get $wire_cap_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { error "the extraction has no capacitance unit of 1 PF" }
    set file [open $handoff/${design}_$corner.spef.tmp w]
    puts -nonewline $file $scaled
    close $file
    file rename -force $handoff/${design}_$corner.spef.tmp $handoff/${design}_$corner.spef
  }
  exit
}
set ::clock_tree_built 1

# mode constraints with the port budgets resolved against this layout at the two corners of the flow's reports,
# each on its own scaled parasitics, so that each budget counts from the same register as in report_final
if {$view in {func bist shift}} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    read_spef -corner $corner $handoff/${design}_$corner.spef
  }
  set_mode $view
  read_constraints $view
  set_propagated_clock [all_clocks]
  write_sdc $handoff/$view.sdc.tmp
  file rename -force $handoff/$view.sdc.tmp $handoff/$view.sdc
  exit
}

# timing model of one corner; one corner a session, since with several corners loaded a model takes the slow
# clock-to-output at the fast corner
if {$view ni {slow typical fast}} { error "VIEW=$view: no such view" }
foreach lib [corner_libs $view] { read_liberty $lib }
read_spef $handoff/${design}_$view.spef
# the model's input arcs start at the port, so the neighbours' driving cells stay out
set sdc $::env(MODEL_SDC)
utl::redirectStringBegin
set failed [catch { read_sdc $sdc } message]
set text [utl::redirectStringEnd]
puts -nonewline $text
if {$failed} { error "$sdc: $message" }
set unmatched [regexp -all -inline -line {^.*STA-\d+\].* not found.*$} $text]
if {[llength $unmatched]} { error "$sdc names objects that do not exist:\n[join $unmatched \n]" }
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib.tmp
file rename -force $handoff/${design}_$view.lib.tmp $handoff/${design}_$view.lib
