source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1

# the routed database of release 2.1 is read from its own flow folder, and the change is saved in this one
set eco_dir $flow_dir
set flow_dir $::env(BASE_FLOW_DIR)
load_corners final func
set flow_dir $eco_dir
set_propagated_clock [all_clocks]
add_mode bist
add_mode shift
set_mode func
source $rc_script
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
set record $flow_dir/dropped
file mkdir $record

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc fail {message} {
  puts "ECO FAIL $message"
  error $message
}

# instance names keep the netlist's escapes before brackets, so patterns are matched without them
proc plain {name} { string map {\\ ""} $name }

proc find_insts {pattern} {
  lmap inst [[ord::get_db_block] getInsts] { expr {[regexp $pattern [plain [$inst getName]]] ? $inst : [continue]} }
}

proc one_inst {pattern what} {
  set found [find_insts $pattern]
  if {[llength $found] != 1} { fail "[llength $found] cells match $pattern ($what)" }
  lindex $found 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is unconnected" }
  $iterm getNet
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

proc mean_place {insts} {
  set xs [lmap inst $insts { lindex [center $inst] 0 }]
  set ys [lmap inst $insts { lindex [center $inst] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# nets of a buffer tree that carry the root's value: through buffers as they are, through inverters inverted
proc tree_nets {root} {
  set found {}
  set queue [list $root 1]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] [list $net $polarity]
    foreach iterm [loads_of $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set next [polarity_out [$iterm getInst]]
        if {$next ne ""} { lappend queue $next $polarity }
      } elseif {[string match sg13g2_inv_* $master]} {
        set next [polarity_out [$iterm getInst]]
        if {$next ne ""} { lappend queue $next [expr {!$polarity}] }
      }
    }
  }
  return [dict values $found]
}

proc polarity_out {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# the net of a tree, of the root's polarity, with a free load and the nearest driver to a place
proc nearest_branch {root place what {load_pin ""}} {
  set best ""
  foreach entry [tree_nets $root] {
    lassign $entry net polarity
    if {!$polarity} continue
    set loads [loads_of $net]
    if {[llength $loads] >= $::fanout_limit} continue
    if {$load_pin ne "" && ![llength [lmap iterm $loads { expr {[[$iterm getMTerm] getName] eq $load_pin ? 1 : [continue]} }]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set reach [distance [center [$driver getInst]] $place]
    foreach iterm $loads { set reach [expr {min($reach, [distance [center [$iterm getInst]] $place])}] }
    if {$best eq "" || $reach < [lindex $best 1]} { set best [list $net $reach [llength $loads]] }
  }
  if {$best eq ""} { fail "no branch of [$root getName] with a free load ($what)" }
  puts [format "%-22s %-40s %d loads, %.1f um from the group" $what [[lindex $best 0] getName] [lindex $best 2] [lindex $best 1]]
  lindex $best 0
}

# the cells of one spare group by role
proc group_cells {group} {
  global spare_prefix
  set cells {}
  dict for {role master} [spare_roles] {
    set inst [[ord::get_db_block] findInst ${spare_prefix}${group}_$role]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { fail "group $group has no $role" }
    dict set cells $role $inst
  }
  return $cells
}

# a group is free when every input of its cells is still on a tie cell
proc group_free {group} {
  global spare_tie_master
  dict for {role inst} [group_cells $group] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set driver [driver_of [pin_net $inst [[$iterm getMTerm] getName]]]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $spare_tie_master} { return 0 }
    }
  }
  return 1
}

proc nearest_group {place what} {
  set best ""
  dict for {group info} [spare_groups] {
    if {![dict get $info complete] || ![group_free $group]} continue
    set reach [expr {abs([dict get $info x] - [lindex $place 0] / double($::dbu)) + abs([dict get $info y] - [lindex $place 1] / double($::dbu))}]
    if {$best eq "" || $reach < [lindex $best 1]} { set best [list $group $reach] }
  }
  if {$best eq ""} { fail "no free complete spare group ($what)" }
  puts [format "%-22s group %s, %.1f um away" $what {*}$best]
  lindex $best 0
}

# clock root of a register: back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
  return ""
}

# objects of the change
puts "== objects"
set dropped_source [one_inst {^u_call_queue\.call_dropped\$} "call_dropped register"]
set call_dropped [pin_net $dropped_source Q]

set control_flops [find_insts {^u_regs\.error_flags\[[0-2]\]\$}]
if {[llength $control_flops] != 3} { fail "[llength $control_flops] error flag registers, expected 3" }
set control_place [mean_place $control_flops]

set read_flop [one_inst {^u_regs\.register_word\[6\]\$} "read data register of bit 6"]
set read_data [pin_net $read_flop D]

set data_flop [one_inst {^u_regs\.access_data\[6\]\$} "write data register of bit 6"]

# the status write decode feeds the clear of each error flag: the one net two cells back from all three
set common {}
foreach flop $control_flops {
  set nets {}
  set first [driver_of [pin_net $flop D]]
  foreach iterm [[$first getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set second [driver_of [$iterm getNet]]
    if {$second eq "" || [[$second getInst] findITerm CLK] ne "NULL"} continue
    foreach input [[$second getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [[$input getNet] getName] }
    }
  }
  lappend common [lsort -unique $nets]
}
set decode_names [lmap name [lindex $common 0] { expr {$name in [lindex $common 1] && $name in [lindex $common 2] ? $name : [continue]} }]
if {[llength $decode_names] != 1} { fail "the error flags' clears share [llength $decode_names] nets, expected one decode" }
set status_write [$block findNet [lindex $decode_names 0]]

# the read select of STATUS pairs with each error flag in the read data multiplexer of its bit
set common {}
foreach flop $control_flops {
  set partners {}
  foreach iterm [loads_of [pin_net $flop Q]] {
    set inst [$iterm getInst]
    if {![string match sg13g2_a22oi_* [[$inst getMaster] getName]]} continue
    set pin [[$iterm getMTerm] getName]
    set pair [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
    lappend partners [[pin_net $inst $pair] getName]
  }
  lappend common $partners
}
set select_names [lsort -unique [lmap name [lindex $common 0] { expr {$name in [lindex $common 1] && $name in [lindex $common 2] ? $name : [continue]} }]]
if {[llength $select_names] != 1} { fail "the error flags' read paths share [llength $select_names] selects, expected one" }
set status_select [$block findNet [lindex $select_names 0]]

# gated clock of the control and status registers
set gate [one_inst {^u_regs\.u_clock_gate\.} "register file unit clock gate"]
set gated_clock [pin_net $gate GCLK]
set control_clock [pin_net [lindex $control_flops 0] CLK]
if {[lsearch -exact [lmap entry [tree_nets $gated_clock] { [lindex $entry 0] getName }] [$control_clock getName]] < 0} {
  fail "[$control_clock getName] of the error flags is not in the tree of [$gated_clock getName]"
}

# the two groups: one for the flag beside the control registers, one for the read beside its data register
set flag_group [nearest_group $control_place "flag group"]
set flag_cells [group_cells $flag_group]
set read_group [nearest_group [center $read_flop] "read group"]
if {$read_group eq $flag_group} { fail "one group for both ends" }
set read_cells [group_cells $read_group]
set flag_place [center [dict get $flag_cells flop_0]]

# branches with a free load nearest the flag group
set call_dropped_tap [nearest_branch $call_dropped $flag_place "call_dropped"]
set status_write_tap [nearest_branch $status_write $flag_place "status write decode"]
set data_tap [nearest_branch [pin_net $data_flop Q] $flag_place "write data bit 6"]
set select_tap [nearest_branch $status_select $flag_place "STATUS read select"]

# the clock buffer joins a net that drives leaf buffers, so that the flag arrives with the other leaves
set clock_tap ""
foreach entry [tree_nets $gated_clock] {
  set net [lindex $entry 0]
  set loads [loads_of $net]
  if {[llength $loads] >= $fanout_limit} continue
  set leaves 0
  foreach iterm $loads {
    set output [polarity_out [$iterm getInst]]
    if {$output eq "" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    foreach sink [loads_of $output] {
      if {[[$sink getMTerm] getName] eq "CLK"} { incr leaves; break }
    }
  }
  if {!$leaves} continue
  set reach [distance [center [[driver_of $net] getInst]] $flag_place]
  foreach iterm $loads { set reach [expr {min($reach, [distance [center [$iterm getInst]] $flag_place])}] }
  if {$clock_tap eq "" || $reach < [lindex $clock_tap 1]} { set clock_tap [list $net $reach] }
}
if {$clock_tap eq ""} { fail "no net of [$gated_clock getName] that drives leaf buffers has a free load" }
puts [format "%-22s %-40s %d loads, %.1f um from the group" "gated clock" [[lindex $clock_tap 0] getName] [llength [loads_of [lindex $clock_tap 0]]] [lindex $clock_tap 1]]
set clock_tap [lindex $clock_tap 0]

set reset_tap ""
foreach flop [$block getInsts] {
  if {![regexp {^u_regs\.(error_flags|cfg_run|bist_invert|bist_start)} [$flop getName]]} continue
  set net [pin_net $flop RESET_B]
  if {[llength [loads_of $net]] >= $fanout_limit} continue
  set reach [distance [center [[driver_of $net] getInst]] $flag_place]
  if {$reset_tap eq "" || $reach < [lindex $reset_tap 1]} { set reset_tap [list $net $reach] }
}
if {$reset_tap eq ""} { fail "no reset net of the control registers with a free load" }
puts [format "%-22s %-40s %d loads, %.1f um from the group" "control reset" [[lindex $reset_tap 0] getName] [llength [loads_of [lindex $reset_tap 0]]] [lindex $reset_tap 1]]
set reset_tap [lindex $reset_tap 0]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { fail "no scan_en net" }
set scan_enable_tap [nearest_branch $scan_enable $flag_place "scan enable" SCE]

# scan neighbour: the nearest link of a core clock chain, one register driving the next one's scan input
set link ""
foreach flop [$block getInsts] {
  if {[$flop findITerm SCD] eq "NULL" || [string match spare_* [$flop getName]]} continue
  set source [driver_of [pin_net $flop SCD]]
  if {$source eq "" || [[$source getMTerm] getName] ne "Q" || [[[$source getInst] getMaster] getName] ne $spare_flop_master} continue
  set reach [distance [center $flop] $flag_place]
  if {$link ne "" && $reach >= [lindex $link 1]} continue
  if {[clock_root [pin_net $flop CLK]] ne "core_clk" || [clock_root [pin_net [$source getInst] CLK]] ne "core_clk"} continue
  set link [list $flop $reach]
}
if {$link eq ""} { fail "no scan link of the core clock" }
set scan_next [lindex $link 0]
set scan_in [pin_net $scan_next SCD]
puts [format "%-22s %s after %s, %.1f um from the group" "scan link" [$scan_next getName] [[[driver_of $scan_in] getInst] getName] [lindex $link 1]]

# timing before the change
read_routed_wires $record/wires_before
timing_summary $record/before.txt
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "direction == input && lib_pin_name == GATE"]

# slack of the paths through the changed logic at every mode and corner, one row a path
proc eco_paths {path stage} {
  global scenes gate_pins flag_cells read_cells read_flop scan_next
  set flop [get_full_name [sta::db_inst_to_sta [dict get $flag_cells flop_0]]]
  set read [get_full_name [sta::db_inst_to_sta $read_flop]]
  set next [get_full_name [sta::db_inst_to_sta $scan_next]]
  set rows [list \
    "gate enables" [list -to $gate_pins] \
    "read data bit 6" [list -to [get_pins $read/D]] \
    "set and clear" [list -to [get_pins $flop/D]] \
    "scan in" [list -to [get_pins $flop/SCD]] \
    "scan out" [list -to [get_pins $next/SCD]] \
    "reset" [list -to [get_pins $flop/RESET_B]] \
    "flag to read" [list -from [get_pins $flop/CLK] -to [get_pins $read/D]]]
  set file [open $path a]
  dict for {mode corners} $scenes {
    set_mode $mode
    dict for {corner scene} $corners {
      foreach {name options} $rows {
        foreach {check delay} {setup max hold min} {
          set found [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options]
          set slack [expr {[llength $found] ? [format %.3f [get_property [lindex $found 0] slack]] : "none"}]
          puts $file [join [list $stage $mode $corner $check $name $slack] \t]
        }
      }
    }
  }
  close $file
  set_mode func
}
file delete $record/paths.tsv
eco_paths $record/paths.tsv before

# loads of every net that the change touches, before and after
set touched {}
proc note_net {net} {
  global touched
  if {$net eq "NULL" || [dict exists $touched [$net getName]]} return
  dict set touched [$net getName] [list $net [llength [loads_of $net]] [wire_length $net]]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  expr {[$wire getLength] / double($::dbu)}
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  note_net [$iterm getNet]
  note_net $net
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { fail "net $name exists already" }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::touched $name [list $net 0 0.0]
  return $net
}

# the keep is lifted from the cells that are wired in and from the ties that they leave
set used {}
foreach {cells roles} [list $flag_cells {flop_0 nand2_0 nand2_1 aoi21 inv_0 buf clock_buf} $read_cells {inv_0 nand2_0}] {
  foreach role $roles {
    set inst [dict get $cells $role]
    $inst setDoNotTouch 0
    lappend used $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
  }
}

global_route -start_incremental

# the flag: set by call_dropped, cleared by a status write with bit 6, a set wins
set flag [dict get $flag_cells flop_0]
set flag_net [new_net u_regs.dropped]
set clear_net [new_net eco_dropped_clear_n]
set next_low [new_net eco_dropped_next_n]
set next_net [new_net eco_dropped_next]
reconnect [dict get $flag_cells nand2_0] A $status_write_tap
reconnect [dict get $flag_cells nand2_0] B $data_tap
reconnect [dict get $flag_cells nand2_0] Y $clear_net
reconnect [dict get $flag_cells aoi21] A1 $flag_net
reconnect [dict get $flag_cells aoi21] A2 $clear_net
reconnect [dict get $flag_cells aoi21] B1 $call_dropped_tap
reconnect [dict get $flag_cells aoi21] Y $next_low
reconnect [dict get $flag_cells inv_0] A $next_low
reconnect [dict get $flag_cells inv_0] Y $next_net
reconnect $flag D $next_net
reconnect $flag Q $flag_net

# clock through the group's clock buffer, reset from the control registers' net
set clock_net [new_net eco_dropped_clock]
$clock_net setSigType CLOCK
reconnect [dict get $flag_cells clock_buf] A $clock_tap
reconnect [dict get $flag_cells clock_buf] X $clock_net
reconnect $flag CLK $clock_net
reconnect $flag RESET_B $reset_tap

# scan: between the neighbour link's two registers
reconnect $flag SCE $scan_enable_tap
reconnect $flag SCD $scan_in
reconnect $scan_next SCD $flag_net

# read: STATUS selects the flag into bit 6, whose other sources read 0 for STATUS
set select_low [new_net eco_status_dropped_n]
set select_far [new_net eco_status_dropped_far_n]
set read_low [new_net eco_read_data_6_n]
set read_net [new_net eco_read_data_6]
reconnect [dict get $flag_cells nand2_1] A $select_tap
reconnect [dict get $flag_cells nand2_1] B $flag_net
reconnect [dict get $flag_cells nand2_1] Y $select_low
reconnect [dict get $flag_cells buf] A $select_low
reconnect [dict get $flag_cells buf] X $select_far
reconnect [dict get $read_cells inv_0] A $read_data
reconnect [dict get $read_cells inv_0] Y $read_low
reconnect [dict get $read_cells nand2_0] A $read_low
reconnect [dict get $read_cells nand2_0] B $select_far
reconnect [dict get $read_cells nand2_0] Y $read_net
reconnect $read_flop D $read_net

# a tie left without loads keeps its net, since a cell written with no connection counts as removed
set empty_ties {}
dict for {name entry} $touched {
  set driver [driver_of [lindex $entry 0]]
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $spare_tie_master && ![llength [loads_of [lindex $entry 0]]]} {
    lappend empty_ties $name
    puts "tie net $name has no loads left"
  }
}

# fanout and the keep on what stays spare
dict for {name entry} $touched {
  set loads [llength [loads_of [lindex $entry 0]]]
  if {$loads > $fanout_limit} { fail "$name drives $loads loads" }
  if {$loads == 0 && $name ni $empty_ties} { fail "$name drives nothing" }
}

# every touched net is routed again
dict for {name entry} $touched {
  set wire [[lindex $entry 0] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $record/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $record/antennas.rpt
global_connect
check_supply_pins

# nets changed, with loads and wire before and after
set file [open $record/nets.tsv w]
puts $file [join {net loads_before loads_after wire_before_um wire_after_um} \t]
set added 0.0
dict for {name entry} $touched {
  lassign $entry net loads wire
  set after [wire_length $net]
  set added [expr {$added + $after - $wire}]
  puts $file [join [list $name $loads [llength [loads_of $net]] [format %.1f $wire] [format %.1f $after]] \t]
}
close $file
puts [format "wire added %.1f um on %d nets" $added [dict size $touched]]

set file [open $record/cells.tsv w]
puts $file [join {cell master x_um y_um} \t]
foreach inst $used {
  lassign [center $inst] x y
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]] \t]
}
close $file

# timing after the change
read_routed_wires $record/wires_after
timing_summary $record/after.txt
eco_paths $record/paths.tsv after
save_stage eco
