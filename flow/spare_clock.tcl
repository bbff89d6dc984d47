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

# a tree buffer copied onto the same input net, placed at the mean of the loads it takes over
proc copy_tree_buffer {driver parent moved name} {
  global block
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_out]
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
  return $copy
}

# the leaf net with a load nearest the group among those that can be split, as {net driver parent loads distance}
proc split_candidate {group tree} {
  global block spare_prefix tree_buffers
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
  if {$best eq ""} { return {} }
  lappend best $best_distance
}

# the leaf net nearest the group, if its driver is a tree buffer, is halved by a copy of that buffer on the same
# input net, so that both halves keep the tree's depth and gain free loads
proc split_leaf_net {group far_distance tree index} {
  global dbu
  set candidate [split_candidate $group $tree]
  if {$candidate eq ""} { error "spare group $group: no [expr {$tree eq "any" ? "" : "$tree "}]leaf net near it can be split" }
  lassign $candidate net driver parent loads best_distance

  # the half of the loads on one side of the longer extent moves to the copy
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]]
  set moved [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $entry 1 }]

  set copy [copy_tree_buffer $driver $parent $moved leaf_split_$index]
  puts [format "spare group %s %.1f um from a free %sload: %s, %.1f um from it, split, %d of its %d loads onto %s" \
    $group $far_distance [expr {$tree eq "any" ? "" : "$tree "}] [$net getName] [expr {$best_distance / double($dbu)}] [llength $moved] [llength $loads] [$copy getName]]
}

# a group with no leaf net of its tree within the limit takes the nearest register of that tree within the limit whose
# leaf buffer has room on its input net and keeps a load beyond the limit, and the registers of that buffer within the
# limit move to a copy of it on the same input net, at the same depth of the tree; 0 when no register qualifies
proc copy_leaf_buffer {group far_distance tree index} {
  global block dbu spare_prefix spare_clock_distance tree_buffers
  lassign [[$block findInst ${spare_prefix}${group}_clock_buf] getLocation] gx gy
  set limit [expr {$spare_clock_distance * $dbu}]
  set best ""
  set best_distance 1e12
  dict for {name parent} [tree_leaf_nets $tree] {
    if {[spare_input_loads $parent] >= 7} continue
    foreach input [$parent getITerms] {
      if {![$input isInputSignal]} continue
      set driver [$input getInst]
      if {[[$driver getMaster] getName] ni $tree_buffers} continue
      set net [[$driver findITerm X] getNet]
      if {$net eq "NULL"} continue
      set near {}
      set nearest 1e12
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![spare_register_clock $iterm]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance > $limit} continue
        lappend near $iterm
        set nearest [expr {min($nearest, $distance)}]
      }
      if {![llength $near] || [llength $near] >= [spare_input_loads $net] || $nearest >= $best_distance} continue
      set best [list $net $driver $parent $near]
      set best_distance $nearest
    }
  }
  if {$best eq ""} { return 0 }
  lassign $best net driver parent moved

  set copy [copy_tree_buffer $driver $parent $moved leaf_copy_$index]
  puts [format "spare group %s %.1f um from a free %s load: no leaf net within %s um, %d of the %d loads of %s, the nearest %.1f um from it, onto %s" \
    $group $far_distance $tree $spare_clock_distance [llength $moved] [spare_input_loads $net] [$net getName] \
    [expr {$best_distance / double($dbu)}] [$copy getName]]
  return 1
}

# a tap is a tree buffer with its output left open, placed beside a group that has no register of its tree nearby
# it brings to the group the nearest leaf net that still has a free load after it, so that a metal-only change can take that load there
proc tap_leaf_net {group far_distance tree rows} {
  global block dbu spare_prefix spare_clock_distance tree_buffers
  set name leaf_tap_$group
  if {[$block findInst $name] ne "NULL"} { return 0 }
  set nets [tree_leaf_nets $tree]

  # the tap and the group each take a load, and the loads given out to other groups stay counted
  set taken [dict map {net_name net} $nets { expr 1 }]
  foreach row $rows {
    lassign $row row_group net_name - - row_tree
    if {$row_tree eq $tree && $row_group ne $group} { dict incr taken $net_name }
  }
  lassign [[$block findInst ${spare_prefix}${group}_clock_buf] getLocation] gx gy
  set nearest [spare_nearest_net $nets $taken [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
  if {![llength $nearest]} { return 0 }
  lassign $nearest net_name net_distance
  set net [dict get $nets $net_name]

  set master [lindex $tree_buffers end]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $tap setLocation $gx $gy
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  $tap setDoNotTouch 1
  puts [format "spare group %s %.1f um from a free %s load: no register of the tree within %s um, %s tapped %.1f um from it with %s" \
    $group $far_distance $tree $spare_clock_distance $net_name $net_distance $name]
  return 1
}

# splits, and with spare_clock_trees at region copies and then taps, until every group has a free load
# a group that none of them can serve is set aside and left for the error below
set splits 0
set copies 0
set taps 0
set stranded {}
while 1 {
  lassign [spare_clock_loads] rows far
  set open [lmap entry $far { expr {[list [lindex $entry 0] [lindex $entry 2]] in $stranded ? [continue] : $entry} }]
  if {![llength $open] || $splits + $copies + $taps >= 12} break
  lassign [lindex $open 0] group distance tree
  if {$spare_clock_trees eq "region"} {
    set candidate [split_candidate $group $tree]
    if {$candidate eq "" || [lindex $candidate end] > $spare_clock_distance * $dbu} {
      if {[copy_leaf_buffer $group $distance $tree $copies]} {
        incr copies
      } elseif {[tap_leaf_net $group $distance $tree $rows]} {
        incr taps
      } else {
        lappend stranded [list $group $tree]
      }
      continue
    }
  }
  split_leaf_net $group $distance $tree $splits
  incr splits
}

# the new buffers are legalized, and the tree is held again to the macro lead and the crossing balance
if {$splits + $copies + $taps} {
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

# the tree column only with spare_clock_trees at region
set by_tree [expr {$spare_clock_trees eq "region"}]
set report [open $flow_dir/cts/spare_clock.txt w]
puts $report "group\t[expr {$by_tree ? "tree\t" : ""}]clock_net\tloads\tdistance_um"
set worst {}
foreach row $rows {
  lassign $row group name loads distance tree
  puts $report [format "%s\t%s%s\t%d\t%.1f" $group [expr {$by_tree ? "$tree\t" : ""}] $name $loads $distance]
  if {![dict exists $worst $tree] || $distance > [lindex [dict get $worst $tree] 1]} { dict set worst $tree [list $group $distance] }
}
close $report
set groups [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]]
if {$by_tree} {
  set farthest [lmap tree {core_clk axi_clk} { lassign [dict get $worst $tree] group distance; format "%s %.1f um from %s" $tree $distance $group }]
  puts [format "spare clock: %d groups, %d leaf nets split, %d leaf buffers copied, %d leaf nets tapped, farthest free load %s" \
    $groups $splits $copies $taps [join $farthest {, }]]
} else {
  lassign [dict get $worst any] group distance
  puts [format "spare clock: %d groups, %d leaf nets split, farthest free load %.1f um from %s" $groups $splits $distance $group]
}
if {[llength $far]} {
  set listed [lmap entry $far { lassign $entry group distance tree; format "%s %.1f um%s" $group $distance [expr {$by_tree ? " ($tree)" : ""}] }]
  error "spare groups beyond $spare_clock_distance um of a free load on a leaf net: [join $listed {, }]"
}
