source flow/common.tcl
set handoff $::env(HANDOFF_DIR)
set view $::env(VIEW)
file mkdir $handoff
read_db $flow_dir/final/$design.odb

# abstract of the routed block
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  exit
}

# one corner a session, since with several corners loaded a model takes the slow clock-to-output at the fast corner
set corner [expr {$view in {slow typical fast} ? $view : "slow"}]
foreach lib [corner_libs $corner] { read_liberty $lib }
set ::clock_tree_built 1
source $rc_script
extract_parasitics -ext_model_file $rcx_rules

# mode constraints with the port budgets resolved against this layout, from the slow corner
if {$view in {func bist shift}} {
  read_constraints $view
  set_propagated_clock [all_clocks]
  write_sdc $handoff/$view.sdc
  exit
}

# the rules hold one process corner, so the three files carry the same parasitics
write_spef $handoff/${design}_$corner.spef

# the model's input arcs start at the port, so the neighbours' driving cells stay out
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
