source flow/common.tcl
read_kit slow
read_def $::env(CHECK_DEF)
read_constraints func
check_constraints $::env(REPORT)
