source flow/settings.tcl
foreach name {CHECK_DEF SPEF SAIF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "$name: no file [expr {[info exists ::env($name)] ? $::env($name) : {}}]" }
}

# typical corner, the routed layout with its parasitics and the activity of one run
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [corner_libs typical] { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
read_saif -scope miyako_pcl_tb/dut $::env(SAIF)
