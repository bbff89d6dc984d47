source flow/common.tcl
source flow/corners.tcl
source flow/report_common.tcl
set stage $::env(STAGE)
set previous [env_or PREVIOUS ""]
set reports [env_or REPORT_DIR $flow_dir/reports/hold_stages]
set database $flow_dir/$stage/$design.odb

if {![file readable $database]} { fail "no database of stage $stage at $database" }
set known {}
if {$previous ne ""} {
  if {![file readable $reports/$previous.tsv]} { fail "no hold buffer list of stage $previous in $reports" }
  set file [open $reports/$previous.tsv]
  foreach row [lrange [split [string trim [read $file]] \n] 1 end] {
    set fields [split $row \t]
    if {[llength $fields] != 7} { fail "$reports/$previous.tsv: unread line: $row" }
    dict lappend known [lindex $fields 0] $fields
  }
  close $file
}
file mkdir $reports

# each stage is timed as its repairs saw it: one corner and ideal clocks before the tree, both corners in every mode after it
set tree_stages [dict create cts placement grt global_routing route routed eco routed final routed]
if {[dict exists $tree_stages $stage]} {
  set ::clock_tree_built 1
  load_corners $stage func
  set_propagated_clock [all_clocks]
  add_mode bist
  add_mode shift
  set_mode func
  set model [dict get $tree_stages $stage]
} else {
  load_stage $stage func
  set scenes [dict create func {slow ""}]
  set model placement
}
set block [ord::get_db_block]

# hold buffers and their ends
set buffers {}
set masters {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  dict set buffers [$inst getName] $inst
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# ends by name
proc ends_of {buffer} {
  set ends {}
  set frontier [list $buffer]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set net [[$inst findITerm X] getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
          lappend next $load
        } else {
          set pin [sta::db_to_sta_pin $iterm]
          dict set ends [get_full_name $pin] $pin
        }
      }
      foreach bterm [$net getBTerms] { dict set ends [$bterm getName] [get_ports [$bterm getName]] }
    }
    set frontier $next
  }
  return $ends
}
set new [lmap name [lsort -dictionary [dict keys $buffers]] { expr {[dict exists $known $name] ? [continue] : $name} }]
set gone [lmap name [dict keys $known] { expr {[dict exists $buffers $name] ? [continue] : $name} }]

# the new buffers come out again, so that their ends show the slack that called for them in the stage's wire model
set causes {}
set ends {}
if {[llength $new] && $model ne "routed"} {
  foreach name $new {
    set found [ends_of [dict get $buffers $name]]
    if {![dict size $found]} { fail "$name delays no end" }
    dict set ends $name $found
  }
  foreach name $new {
    set inst [dict get $buffers $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  source $rc_script
  set_routing_layers -signal $signal_layers
  if {$model eq "global_routing"} {
    # the database keeps no global routes, so they are built again as the stage built them
    foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
    global_route
  }
  estimate_parasitics -$model
  dict for {name found} $ends {
    dict for {end pin} $found {
      if {[dict exists $causes $end]} {
        set cause [dict get $causes $end]
        dict lappend cause buffers $name
        dict set causes $end $cause
        continue
      }
      set worst ""
      dict for {mode corners} $scenes {
        dict for {corner scene} $corners {
          set scope {}
          if {$scene ne ""} {
            set_mode $mode
            set scope [list -scenes $scene]
          }
          foreach path [find_timing_paths -to $pin {*}$scope -path_delay min -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [lindex $worst 0]} {
              set worst [list [get_property $path slack] $mode $corner [get_full_name [get_property $path startpoint]]]
            }
          }
        }
      }
      if {$worst eq ""} { fail "end $end of $name has no timed hold path without it" }
      dict set causes $end [dict create slack [lindex $worst 0] scene "[lindex $worst 1] [lindex $worst 2]" start [lindex $worst 3] buffers [list $name]]
    }
  }
}

# buffers and their first stage
set lines [list [join {buffer master first_stage end slack_without_ns scene start} \t]]
foreach name [lsort -dictionary [dict keys $buffers]] {
  if {[dict exists $known $name]} {
    foreach fields [dict get $known $name] { lappend lines [join $fields \t] }
    continue
  }
  set master [dict get $masters $name]
  set found [expr {[dict exists $ends $name] ? [dict get $ends $name] : [ends_of [dict get $buffers $name]]}]
  foreach end [dict keys $found] {
    if {[dict exists $causes $end]} {
      lappend lines [join [list $name $master $stage $end [format %.4f [dict get $causes $end slack]] [dict get $causes $end scene] [dict get $causes $end start]] \t]
    } else {
      lappend lines [join [list $name $master $stage $end - - -] \t]
    }
  }
}
write_lines $reports/$stage.tsv $lines

set lines [list [format "%-11s %4d hold buffers, %4d new, %4d gone" $stage [dict size $buffers] [llength $new] [llength $gone]]]
if {[dict size $causes]} {
  lappend lines "  ends of the new buffers, worst hold slack with them taken out ($model wires):"
  foreach end [lsort -dictionary [dict keys $causes]] {
    set cause [dict get $causes $end]
    lappend lines [format "    %-36s %7.3f ns  %-11s from %s, buffers %s" $end [dict get $cause slack] [dict get $cause scene] [dict get $cause start] [join [dict get $cause buffers] {, }]]
  }
}
write_lines $reports/$stage.txt $lines
puts [join $lines \n]
