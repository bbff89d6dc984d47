# the func models' read-back check with the port groups of another mode
# the check sets its groups in two fixed lines, so those are replaced and the rest runs as it is
set path flow/handoff_check_model.tcl
set file [open $path]
set script [read $file]
close $file

foreach {name groups} [list input_groups $::env(INPUT_GROUPS) output_groups $::env(OUTPUT_GROUPS)] {
  if {[regsub -all -line "^set $name \\{.*\\}$" $script [list set $name $groups] script] != 1} {
    error "$path: no single line that sets $name"
  }
}
eval $script
