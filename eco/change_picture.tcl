source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $flow_dir/final/$design.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the used spare cells, the nets that the change made and those that it tapped, each in a highlight colour of its own
set file [open $flow_dir/dropped/cells.tsv]
gets $file
set xs {}
set ys {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master x y
  select -type Inst -name $name -highlight 2
  lappend xs $x
  lappend ys $y
}
close $file
if {![llength $xs]} { error "no used cells in $flow_dir/dropped/cells.tsv" }

set file [open $flow_dir/dropped/nets.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name before
  if {[string match spare_* $name]} continue
  select -type Net -name $name -highlight [expr {$before == 0 ? 1 : 0}]
}
close $file

gui::set_display_controls "Layers/*" visible false
set margin 80
save_image -area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] -width 700 $flow_dir/final/change.png
