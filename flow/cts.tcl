source flow/common.tcl
source flow/corners.tcl
load_corners placed func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm core_clk] getNet]
set axi_net [[$block findBTerm axi_clk] getNet]

# the macros' clock pins are taken off the register tree and hung on an early branch of their own
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    if {[$iterm getNet] ne $core_net} { error "[$inst getName]/[[$iterm getMTerm] getName] is not on core_clk" }
    $iterm disconnect
    lappend macro_pins $iterm
  }
}
puts "macro clock pins: [llength $macro_pins]"

# register trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew -buf_list $tree_buffers

# early macro branch, built by the tree builder under a head buffer at the clock port
proc port_location {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]
}
lassign [port_location core_clk] x y
set head [odb::dbInst_create $block [$db findMaster $branch_head_cell] macro_clock_head]
$head setLocation $x [expr {$y + round(20 * $dbu)}]
$head setPlacementStatus PLACED
set macro_net [odb::dbNet_create $block macro_clock]
[$head findITerm A] connect $core_net
[$head findITerm X] connect $macro_net
foreach iterm $macro_pins { $iterm connect $macro_net }
clock_tree_synthesis -clk_nets macro_clock -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
detailed_placement
estimate_parasitics -placement

# one buffer next to the given loads
# a stage at the driver would take over the whole wire before the loads, and a copy of a root's sg13g2_buf_1 there cost
# 0.5 ns where the step should be about one cell delay
proc add_stage {name loads} {
  global db block branch_delay_cell
  set net [[lindex $loads 0] getNet]
  set stage [odb::dbInst_create $block [$db findMaster $branch_delay_cell] $name]
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  $stage setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $stage setPlacementStatus PLACED
  # a net named as an instance reads back from SPEF with its inner nodes taken for that instance's pins
  set stage_net [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $stage_net
  }
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $stage_net
  detailed_placement
  estimate_parasitics -placement
}

proc macro_latency {corner} {
  global macro_pins
  mean [lmap iterm $macro_pins { pin_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] core_clk $corner }]
}
proc flop_latency {corner} {
  mean [dict values [register_latencies core_clk $corner]]
}
proc lead {} { expr {[flop_latency slow] - [macro_latency slow]} }

# the earlier of the two branches waits, a stage at a time, until the macros lead the flops by about macro_lead
set register_roots [lmap iterm [$core_net getITerms] { expr {[$iterm isInputSignal] && [$iterm getInst] ne $head ? $iterm : [continue]} }]
set macro_roots [lmap iterm [$macro_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
for {set round 0} {$round < 6} {incr round} {
  set lead [lead]
  puts [format "macro branch %.3f ns ahead of the flops at the slow corner" $lead]
  if {$lead < $macro_lead - $macro_lead_tolerance} {
    add_stage register_clock_delay_$round $register_roots
  } elseif {$lead > $macro_lead + $macro_lead_tolerance} {
    add_stage macro_clock_delay_$round $macro_roots
  } else {
    break
  }
}
if {abs([lead] - $macro_lead) > $macro_lead_tolerance} { error [format "the macro branch leads by %.3f ns, not %.1f" [lead] $macro_lead] }

# bus tree balanced to the core tree at the registers that cross between them
proc crossing_registers {} {
  set found {core_clk {} axi_clk {}}
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      dict lappend found $to [get_full_name [[get_property $path endpoint] instance]]
      set start [get_property $path startpoint]
      if {![$start is_top_level_port]} { dict lappend found $from [get_full_name [$start instance]] }
    }
  }
  dict map {clock insts} $found { lsort -unique $insts }
}
set crossing [crossing_registers]
puts "crossing registers: core_clk [llength [dict get $crossing core_clk]], axi_clk [llength [dict get $crossing axi_clk]]"

proc crossing_latency {clock corner} {
  global crossing
  mean_latency [dict get $crossing $clock] $clock $corner
}

# the earlier clock waits a stage at a time
# a late bus tree delays the whole core tree, registers and macro branch together, so that the macros keep their lead
set axi_roots [lmap iterm [$axi_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set core_roots [lmap iterm [$core_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set stages {axi_clk 0 core_clk 0}
set delayed ""
for {set round 0} {$round < 40} {incr round} {
  set gap [expr {[crossing_latency axi_clk slow] - [crossing_latency core_clk slow]}]
  puts [format "axi_clk %+.3f ns against core_clk at the crossing registers" $gap]
  if {abs($gap) <= $crossing_tolerance / 2} break
  set early [expr {$gap < 0 ? "axi_clk" : "core_clk"}]
  # a stage that overshot is kept where it lands within the tolerance, since the next would only add latency to both
  if {$delayed ne "" && $early ne $delayed && abs($gap) <= $crossing_tolerance} break
  if {$early eq "axi_clk"} {
    add_stage axi_clock_delay_$round $axi_roots
  } else {
    add_stage core_clock_delay_$round $core_roots
  }
  dict incr stages $early
  set delayed $early
}
set gap [expr {[crossing_latency axi_clk slow] - [crossing_latency core_clk slow]}]
if {abs($gap) > $crossing_tolerance} { error [format "axi_clk is %+.3f ns off core_clk after %d stages" $gap $round] }
puts "delay stages: axi_clk [dict get $stages axi_clk], core_clk [dict get $stages core_clk]"
if {abs([lead] - $macro_lead) > $macro_lead_tolerance} { error [format "the macro branch leads by %.3f ns after balancing, not %.1f" [lead] $macro_lead] }
foreach corner {slow fast} {
  puts [format "%s corner: flops %.3f ns, macros %.3f ns, crossing registers core_clk %.3f ns axi_clk %.3f ns" $corner \
    [flop_latency $corner] [macro_latency $corner] [crossing_latency core_clk $corner] [crossing_latency axi_clk $corner]]
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
add_mode bist
add_mode shift
set_mode func
estimate_parasitics -placement
file mkdir $flow_dir/cts
timing_summary $flow_dir/cts/before_repair.txt

repair_electrical $electrical_slew_margin $electrical_cap_margin
repair_timing -setup -setup_margin $setup_margin_tree
# only real misses here, since global route pads every end again once the wires are better known
repair_timing -hold -hold_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
timing_summary $flow_dir/cts/after_repair.txt

global_connect
check_supply_pins
save_stage cts
source flow/spare_clock.tcl
