source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners eco func
set_propagated_clock [all_clocks]

set final $flow_dir/final
file mkdir $final
save_stage final
write_verilog $final/$design.v

# one extraction at the rules' nominal capacitance, since they hold a single process corner
extract_routed
write_spef $final/$design.spef
