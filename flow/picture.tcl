source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $flow_dir/placed/$design.def
save_image -resolution 2.0 $flow_dir/placed/$design.png
