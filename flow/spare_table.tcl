source flow/common.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $flow_dir/final/$design.odb
foreach lib [corner_libs slow] { read_liberty $lib }
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# the clock port above a net and the clock gates between them
proc clock_source {net} {
  global clock_gate_cell
  set gates {}
  for {set step 0} {$step < 100} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [list [[lindex $ports 0] getName] $gates] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { error "[$net getName] has no driver" }
    if {[[$driver getMaster] getName] eq $clock_gate_cell} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  error "[$net getName]: no clock port within 100 cells"
}

# nets that drive leaf buffers, the buffers whose output reaches register clock pins
set candidates [spare_leaf_nets]
if {![dict size $candidates]} { error "no net drives a leaf buffer of the clock tree" }
set free 0
dict for {name net} $candidates { if {[spare_input_loads $net] < 8} { incr free } }
puts "[dict size $candidates] nets drive leaf buffers, $free with a free load"

# the same nets by the tree they belong to
set tree_nets {core_clk {} axi_clk {}}
set other_nets {}
dict for {name net} $candidates {
  set port [lindex [clock_source $net] 0]
  if {[dict exists $tree_nets $port]} { dict set tree_nets $port $name $net } else { lappend other_nets "$name ($port)" }
}
dict for {tree nets} $tree_nets {
  if {![dict size $nets]} { error "no net of the $tree tree drives a leaf buffer" }
  set taken_on($tree) {}
}
puts "leaf-driving nets by tree: core_clk [dict size [dict get $tree_nets core_clk]],\
  axi_clk [dict size [dict get $tree_nets axi_clk]], other [llength $other_nets][join [lmap entry $other_nets { string cat " " $entry }] ,]"

# a spare cell is used once one of its inputs is on a net that no tie cell drives
proc tied {net} {
  global spare_tie_master
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $spare_tie_master} { return 1 }
  }
  return 0
}
set used_cells {}
set used_roles {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\[a-z\]\[0-9\]+)_(.+)\$" [$inst getName] -> group role]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [tied [$iterm getNet]]} continue
    dict set used_cells [$inst getName] 1
    dict lappend used_roles $group $role
    break
  }
}
puts "[dict size $used_cells] spare cells used in [dict size $used_roles] groups"

proc free_role {group roles} {
  foreach role $roles {
    if {![dict exists $::used_cells ${::spare_prefix}${group}_$role]} { return $role }
  }
  return ""
}

# functional flops, used spare flops among them, for the distance from each group to the nearest one
set flop_points {}
set flop_sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$master getName] eq $clock_gate_cell} continue
  if {[string match ${spare_prefix}* [$inst getName]] && ![dict exists $used_cells [$inst getName]]} continue
  lappend flop_points [location [$inst findITerm CLK]]
  set q [$inst findITerm Q]
  if {$q ne "NULL" && [$q getNet] ne "NULL"} { lappend flop_sources [list {*}[location $q] $inst] }
}

# for each group the nearest such net with a load to spare, which it then keeps
# the probe takes only free cells, so a group left without a free flop or buffer gets no clock net
set regions [spare_region_boxes]
set groups [spare_groups]
set taken {}
set rows {}
dict for {group spec} $groups {
  set clock_buf [$block findInst ${spare_prefix}${group}_clock_buf]
  lassign [location [$clock_buf findITerm A]] gx gy
  set flop [free_role $group {flop_0 flop_1}]
  set buffer [free_role $group {clock_buf buf}]
  set best ""
  set best_distance 1e12
  if {$flop ne "" && $buffer ne ""} {
    set nearest [spare_nearest_net $candidates $taken $gx $gy]
    if {![llength $nearest]} { error "group $group: no clock net with a free load" }
    lassign $nearest best best_distance
    dict incr taken $best
  }

  # every group needs a free load on the core tree, and the register corner one on the AXI tree as well
  set region [spare_region_of [dict get $spec x] [dict get $spec y] $regions]
  set tree_loads {}
  if {$flop ne "" && $buffer ne ""} {
    foreach tree [expr {$region eq "register_corner" ? {core_clk axi_clk} : {core_clk}}] {
      set nearest [spare_nearest_net [dict get $tree_nets $tree] $taken_on($tree) $gx $gy]
      if {![llength $nearest]} continue
      dict incr taken_on($tree) [lindex $nearest 0]
      dict set tree_loads $tree $nearest
    }
  }

  # a tie whose loads a change has all taken is off its net and left out
  set ties {}
  foreach tie [dict keys $spare_ties] {
    set net [[[$block findInst ${spare_prefix}${group}_$tie] findITerm L_LO] getNet]
    if {$net ne "NULL"} { lappend ties "[$net getName]:[spare_input_loads $net]" }
  }
  set cells [llength [lmap inst [$block getInsts] { expr {[string match ${spare_prefix}${group}_* [$inst getName]] ? 1 : [continue]} }]]
  set used [expr {[dict exists $used_roles $group] ? [join [lsort [dict get $used_roles $group]] ,] : "none"}]
  set nearest_flop 1e12
  foreach point $flop_points {
    set nearest_flop [expr {min($nearest_flop, abs([lindex $point 0] - $gx) + abs([lindex $point 1] - $gy))}]
  }

  # the functional flop farthest from the group within its region's limit, as the source of the data probe
  set source ""
  set source_distance none
  if {$best ne "" && [free_role $group inv_0] ne "" && [free_role $group inv_1] ne ""} {
    set source_distance 0.0
    foreach entry $flop_sources {
      lassign $entry x y inst
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$distance <= [spare_limit $region] && $distance > $source_distance} {
        set source $inst
        set source_distance $distance
      }
    }
    set source_distance [format %.1f $source_distance]
  }

  set row [list region $region x [dict get $spec x] y [dict get $spec y] cells $cells complete [dict get $spec complete] \
    used $used ties [expr {[llength $ties] ? [join $ties ,] : "none"}] nearest_flop $nearest_flop \
    flop $flop buffer $buffer clock_net $best source $source source_distance $source_distance trees $tree_loads]
  if {$best ne ""} {
    set gates [lindex [clock_source [dict get $candidates $best]] 1]
    lappend row clock_loads [spare_input_loads [dict get $candidates $best]] \
      gates [expr {[llength $gates] ? [join $gates ,] : "none"}] distance [format %.1f $best_distance]
  }
  dict set rows $group $row
}

# probe: a free buffer of each group on its net and a free flop behind it, and a functional flop near the region's
# limit driving that flop's data through the two inverters, every wire estimated from the placement
proc latest_rise {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\((\S+) \^\) r ([0-9.-]+):([0-9.-]+)} $text -> clock early late]} { return "" }
  list $clock $late
}
proc latest {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set found ""
  foreach {- late} [regexp -all -inline {[rf] [0-9.-]+:([0-9.-]+)} $text] {
    if {$found eq "" || $late > $found} { set found $late }
  }
  return $found
}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}
dict for {group row} $rows {
  if {[dict get $row clock_net] eq ""} continue
  set clock_buf [$block findInst ${spare_prefix}${group}_[dict get $row buffer]]
  set flop [$block findInst ${spare_prefix}${group}_[dict get $row flop]]
  # a change lifts the keep of the cells and tie nets that it reconnects, as the probe does here
  $clock_buf setDoNotTouch 0
  [[$clock_buf findITerm A] getNet] setDoNotTouch 0
  [$clock_buf findITerm A] disconnect
  [$clock_buf findITerm A] connect [$block findNet [dict get $row clock_net]]
  set probe [odb::dbNet_create $block ${spare_prefix}${group}_probe_clock]
  [$clock_buf findITerm X] connect $probe
  [[$flop findITerm CLK] getNet] setDoNotTouch 0
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $probe
  set source [dict get $row source]
  if {$source eq ""} continue
  set first [$block findInst ${spare_prefix}${group}_inv_0]
  set second [$block findInst ${spare_prefix}${group}_inv_1]
  $first setDoNotTouch 0
  $second setDoNotTouch 0
  reconnect [$first findITerm A] [[$source findITerm Q] getNet]
  set middle [odb::dbNet_create $block ${spare_prefix}${group}_probe_inverted]
  reconnect [$first findITerm Y] $middle
  reconnect [$second findITerm A] $middle
  set data [odb::dbNet_create $block ${spare_prefix}${group}_probe_data]
  reconnect [$second findITerm Y] $data
  reconnect [$flop findITerm D] $data
}
source $rc_script
estimate_parasitics -placement
set file [open $handoff/spares.tsv.tmp w]
puts $file [join {group region x_um y_um cells complete used tie_nets clock clock_net clock_loads gates_above distance_um
  nearest_flop_um probe_arrival_ns neighbour_arrival_ns difference_ns probe_slew_ns source_flop source_um added_ns
  core_clk_net core_clk_um axi_clk_net axi_clk_um} \t]
set worst_difference 0.0
set worst_slew 0.0
set probed 0
dict for {group row} $rows {
  set fields [list $group [dict get $row region] [format %.2f [dict get $row x]] [format %.2f [dict get $row y]] \
    [dict get $row cells] [dict get $row complete] [dict get $row used] [dict get $row ties]]
  set tree_fields {}
  foreach tree {core_clk axi_clk} {
    if {[dict exists $row trees $tree]} {
      lassign [dict get $row trees $tree] tree_net tree_distance
      lappend tree_fields $tree_net [format %.1f $tree_distance]
    } else {
      lappend tree_fields none none
    }
  }
  if {[dict get $row clock_net] eq ""} {
    lappend fields none none none none none [format %.1f [dict get $row nearest_flop]] none none none none none none none \
      {*}$tree_fields
    puts $file [join $fields \t]
    continue
  }
  set flop ${spare_prefix}${group}_[dict get $row flop]
  set pin [get_pins $flop/CLK]
  lassign [latest_rise $pin] clock arrival
  set slew [get_property $pin slew_max]
  set neighbours {}
  foreach iterm [[$block findNet [dict get $row clock_net]] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "${spare_prefix}${group}_[dict get $row buffer]"} continue
    set out [[$iterm getInst] findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    foreach sink [[$out getNet] getITerms] {
      if {![spare_register_clock $sink]} continue
      lassign [latest_rise [sta::db_to_sta_pin $sink]] - time
      if {$time ne ""} { lappend neighbours $time }
    }
  }
  if {![info exists arrival] || $arrival eq "" || ![llength $neighbours]} { error "group $group: arrival \"$arrival\" at the probe, [llength $neighbours] neighbours timed" }
  set added ""
  set source [dict get $row source]
  if {$source ne ""} {
    set launch [latest [sta::db_to_sta_pin [$source findITerm Q]]]
    set capture [latest [get_pins $flop/D]]
    if {$launch eq "" || $capture eq ""} { error "group $group: no arrival at [$source getName]/Q or the probe flop" }
    set added [format %.4f [expr {$capture - $launch}]]
  }
  set mean [expr {[tcl::mathop::+ {*}$neighbours] / double([llength $neighbours])}]
  set difference [expr {$arrival - $mean}]
  if {abs($difference) > abs($worst_difference)} { set worst_difference $difference }
  set worst_slew [expr {max($worst_slew, $slew)}]
  incr probed
  lappend fields $clock [dict get $row clock_net] [dict get $row clock_loads] [dict get $row gates] [dict get $row distance] \
    [format %.1f [dict get $row nearest_flop]] [format %.4f $arrival] [format %.4f $mean] [format %+.4f $difference] \
    [format %.4f $slew] [expr {$source eq "" ? "none" : [$source getName]}] [dict get $row source_distance] \
    [expr {$added eq "" ? "none" : $added}] {*}$tree_fields
  puts $file [join $fields \t]
}
close $file
file rename -force $handoff/spares.tsv.tmp $handoff/spares.tsv
puts [format "%d groups, %d probed, clock probe: worst arrival %+.3f ns against the neighbours, worst slew %.3f ns" \
  [dict size $rows] $probed $worst_difference $worst_slew]
