lassign $argv out_dir sdc threads
set rtl_files [lrange $argv 3 end]
source flow/settings.tcl

foreach lib [corner_libs slow] { read_liberty $lib }
read_lef -tech $tech_lef
read_lef -library [list $cell_lef {*}$macro_lefs]
set_thread_count $threads
set_dont_use $dont_use
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top $design {*}$rtl_files

# keep registers by name for the checks against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# register-group gates beneath the unit gates of the RTL
# the well sequencer's sample registers stay on its unit gate, which the tighter timing above would otherwise
# change by gating them behind frame_valid with their multiplexers kept
set_clock_gating -cells $clock_gate_cell -except {u_well_seq.sample_*}

read_sdc -read_dir /opt/signoff $sdc

# the raw resets reach the logic in func only through the synchronizer bypass, which test_mode holds off, and the
# estimate times that path anyway; missed, it would slacken the aim of the whole clock
set_false_path -from [get_ports $async_inputs]

# the clock plan's macro branch leads the flops
set macro_pins {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $macro_masters} continue
  foreach pin $macro_clock_pins {
    set found [get_pins -quiet [get_full_name $cell]/$pin]
    if {[llength $found]} { lappend macro_pins $found }
  }
}
set_clock_latency -$macro_lead $macro_pins

# margins for what placement loses
set_timing_derate -late $synthesis_late_derate -cell_delay
set_timing_derate -late $synthesis_late_derate -net_delay
set_clock_uncertainty -setup $synthesis_core_uncertainty [get_clocks core_clk]
set_path_margin -setup $synthesis_score_margin -to [get_cells $synthesis_score_registers]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$design.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/checks.txt
report_estimate > $out_dir/estimate.txt

# counts for the floorplan
set counts [dict create cells 0 area 0.0 logic_cells 0 logic_area 0.0 registers 0 clock_gates 0 macros 0 macro_area 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property [get_lib_cells */$master] area]
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {$master in $macro_masters} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  if {[string match sg13g2_df* $master]} { dict incr counts registers }
  if {$master eq $clock_gate_cell} { dict incr counts clock_gates }
  if {![regexp {^sg13g2_(buf|tie)} $master]} {
    dict incr counts logic_cells
    dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
  }
}
set report [open $out_dir/counts.txt w]
dict for {name value} $counts { puts $report [format "%-12s %s" $name $value] }
close $report
