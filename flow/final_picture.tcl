source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $flow_dir/final/$design.def
save_image -width 640 $flow_dir/final/$design.png
