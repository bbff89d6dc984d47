# a free load on a leaf net near every spare group, given out one to a group as the spare table gives them
# with spare_clock_trees at region, each group needs one on core_clk, and a register corner group one on axi_clk too

# the clock port above a net, through buffers and clock gates
proc clock_port {net} {
  global clock_gate_cell
  for {set step 0} {$step < 100} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { error "[$net getName] has no driver" }
    set pin [expr {[[$driver getMaster] getName] eq $clock_gate_cell ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
  }
  error "[$net getName]: no clock port within 100 cells"
}

proc tree_leaf_nets {tree} {
  set nets [spare_leaf_nets]
  if {$tree eq "any"} { return $nets }
  dict filter $nets script {name net} { expr {[clock_port $net] eq $tree} }
}

proc spare_clock_loads {} {
  global block dbu spare_prefix spare_clock_distance spare_clock_trees
  if {$spare_clock_trees ni {any region}} { error "spare_clock_trees is $spare_clock_trees, not any or region" }
  set trees [expr {$spare_clock_trees eq "any" ? {any} : {core_clk axi_clk}}]
  foreach tree $trees {
    set leaf_nets($tree) [tree_leaf_nets $tree]
    if {![dict size $leaf_nets($tree)]} { error "no net [expr {$tree eq "any" ? "" : "of the $tree tree "}]drives a leaf buffer of the clock tree" }
    set taken($tree) {}
  }
  if {$spare_clock_trees eq "region"} { set regions [spare_region_boxes] }
  set far {}
  set rows {}
  dict for {group spec} [spare_groups] {
    lassign [[$block findInst ${spare_prefix}${group}_clock_buf] getLocation] x y
    set needed $trees
    if {$spare_clock_trees eq "region" && [spare_region_of [dict get $spec x] [dict get $spec y] $regions] ne "register_corner"} {
      set needed core_clk
    }
    foreach tree $needed {
      set nearest [spare_nearest_net $leaf_nets($tree) $taken($tree) [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      if {![llength $nearest]} { error "spare group $group: no [expr {$tree eq "any" ? "" : "$tree "}]clock net with a free load" }
      lassign $nearest name distance
      dict incr taken($tree) $name
      lappend rows [list $group $name [spare_input_loads [dict get $leaf_nets($tree) $name]] $distance $tree]
      if {$distance > $spare_clock_distance} { lappend far [list $group $distance $tree] }
    }
  }
  list $rows [lsort -real -decreasing -index 1 $far]
}

# the leaf net nearest the group, if its driver is a tree buffer, is halved by a copy of that buffer on the same
# input net, so that both halves keep the tree's depth and gain free loads
proc split_leaf_net {group far_distance tree index} {
  global db block dbu spare_prefix tree_buffers
  lassign [[$block findInst ${spare_prefix}${group}_clock_buf] getLocation] gx gy
  set best ""
  set best_distance 1e12
  dict for {name net} [tree_leaf_nets $tree] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $tree_buffers || [llength $loads] < 2} continue
    # the copy adds a load to the input net, which must stay within the fanout limit of eight
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL" || [spare_input_loads $parent] >= 7} continue
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$distance < $best_distance} {
        set best [list $net $driver $parent $loads]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "spare group $group: no [expr {$tree eq "any" ? "" : "$tree "}]leaf net near it can be split" }
  lassign $best net driver parent loads

  # the half of the loads on one side of the longer extent moves to the copy
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]]
  set moved [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $entry 1 }]

  set copy [odb::dbInst_create $block [$driver getMaster] leaf_split_$index]
  set copy_net [odb::dbNet_create $block leaf_split_${index}_out]
  $copy_net setSigType CLOCK
  set mx [mean [lmap iterm $moved { lindex [[$iterm getInst] getLocation] 0 }]]
  set my [mean [lmap iterm $moved { lindex [[$iterm getInst] getLocation] 1 }]]
  $copy setLocation [expr {round($mx)}] [expr {round($my)}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $parent
  [$copy findITerm X] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts [format "spare group %s %.1f um from a free %sload: %s, %.1f um from it, split, %d of its %d loads onto %s" \
    $group $far_distance [expr {$tree eq "any" ? "" : "$tree "}] [$net getName] [expr {$best_distance / double($dbu)}] [llength $moved] [llength $loads] [$copy getName]]
}

set splits 0
while 1 {
  lassign [spare_clock_loads] rows far
  if {![llength $far] || $splits >= 12} break
  split_leaf_net {*}[lindex $far 0] $splits
  incr splits
}

# the copies are legalized, and the tree is held again to the macro lead and the crossing balance
if {$splits} {
  detailed_placement
  check_placement
  estimate_parasitics -placement
  if {abs([lead] - $macro_lead) > $macro_lead_tolerance} { error [format "the macro branch leads by %.3f ns after the leaf splits, not %.1f" [lead] $macro_lead] }
  set gap [expr {[crossing_latency axi_clk slow] - [crossing_latency core_clk slow]}]
  if {abs($gap) > $crossing_tolerance} { error [format "axi_clk is %+.3f ns off core_clk after the leaf splits" $gap] }
  timing_summary $flow_dir/cts/after_splits.txt
  global_connect
  check_supply_pins
  save_stage cts
}

# the tree column only with spare_clock_trees at region, so that the report of the standard layout stays as it was
set by_tree [expr {$spare_clock_trees eq "region"}]
set report [open $flow_dir/cts/spare_clock.txt w]
puts $report "group\t[expr {$by_tree ? "tree\t" : ""}]clock_net\tloads\tdistance_um"
set worst {"" 0.0}
foreach row $rows {
  lassign $row group name loads distance tree
  puts $report [format "%s\t%s%s\t%d\t%.1f" $group [expr {$by_tree ? "$tree\t" : ""}] $name $loads $distance]
  if {$distance > [lindex $worst 1]} { set worst [list $group $distance] }
}
close $report
puts [format "spare clock: %d groups, %d leaf nets split, farthest free load %.1f um from %s" \
  [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]] $splits [lindex $worst 1] [lindex $worst 0]]
if {[llength $far]} {
  set listed [lmap entry $far { lassign $entry group distance tree; format "%s %.1f um%s" $group $distance [expr {$by_tree ? " ($tree)" : ""}] }]
  error "spare groups beyond $spare_clock_distance um of a free load on a leaf net: [join $listed {, }]"
}
