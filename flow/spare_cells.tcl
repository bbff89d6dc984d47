proc spare_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc spare_box {box} {
  list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]
}

# standard-cell rows as one box
proc spare_core {} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach row [[ord::get_db_block] getRows] {
    lassign [spare_box [$row getBBox]] rx0 ry0 rx1 ry1
    set x0 [expr {min($x0, $rx0)}]
    set y0 [expr {min($y0, $ry0)}]
    set x1 [expr {max($x1, $rx1)}]
    set y1 [expr {max($y1, $ry1)}]
  }
  list $x0 $y0 $x1 $y1
}

# macro boxes of each macro row, west to east
proc spare_macro_rows {} {
  global macro_rows
  set found {}
  foreach {row spec} $macro_rows {
    set boxes {}
    foreach wrapper [dict get $spec macros] {
      set matches {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} { lappend matches $inst }
      }
      if {[llength $matches] != 1} { error "$wrapper: [llength $matches] macros found in it" }
      lappend boxes [spare_box [[lindex $matches 0] getBBox]]
    }
    dict set found $row [lsort -real -index 0 $boxes]
  }
  return $found
}

proc spare_extent {boxes index how} {
  tcl::mathfunc::$how {*}[lmap box $boxes { lindex $box $index }]
}

# regions of the standard cells, from the macro rows
# the junction is the gap east of the two middle rows, and the register corner lies west of the south row
proc spare_region_boxes {} {
  lassign [spare_core] x0 y0 x1 y1
  set rows [spare_macro_rows]
  set north [dict get $rows north]
  set middle1 [dict get $rows middle1]
  set middle2 [dict get $rows middle2]
  set south [dict get $rows south]
  set south_top [spare_extent $south 3 max]
  set last2 [lindex $middle2 end]
  set last1 [lindex $middle1 end]
  set lastn [lindex $north end]
  dict set regions register_corner [list [list $x0 $y0 [lindex [lindex $south 0] 0] $south_top]]
  dict set regions junction [list \
    [list [lindex $last2 2] [spare_extent $middle2 1 min] $x1 [lindex $last1 1]] \
    [list [lindex $last1 2] [lindex $last1 1] $x1 [spare_extent $middle1 3 max]]]
  dict set regions north_east [list [list [lindex $lastn 2] [lindex $lastn 1] $x1 $y1]]
  dict set regions band_a [list [list $x0 [spare_extent $middle1 3 max] $x1 [spare_extent $north 1 max]]]
  dict set regions band_b [list [list $x0 $south_top $x1 [spare_extent $middle2 1 min]]]
  return $regions
}

proc spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# the first region in the order of the settings that holds the point
proc spare_region_of {x y regions} {
  global spare_regions
  foreach name [dict keys $spare_regions] {
    foreach box [dict get $regions $name] {
      if {[spare_inside $x $y $box]} { return $name }
    }
  }
  return other
}

proc spare_limit {region} {
  global spare_regions spare_other_distance
  if {$region eq "other"} { return $spare_other_distance }
  dict get $spare_regions $region distance
}

proc spare_roles {} {
  global spare_rows
  set roles {}
  foreach row $spare_rows { foreach {role master} $row { dict set roles $role $master } }
  return $roles
}

# groups by name, with the box of their cells and whether every role of the mix is there
proc spare_groups {} {
  global spare_prefix
  set roles [spare_roles]
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${spare_prefix}(\[a-z\]\[0-9\]+)_(.+)\$" [$inst getName] -> group role]} continue
    if {![dict exists $roles $role] || [dict get $roles $role] ne [[$inst getMaster] getName]} continue
    dict lappend cells $group $role
    dict lappend boxes $group [spare_box [$inst getBBox]]
  }
  if {![info exists cells]} { return {} }
  dict for {group present} $cells {
    set box [dict get $boxes $group]
    set x0 [spare_extent $box 0 min]
    set y0 [spare_extent $box 1 min]
    set x1 [spare_extent $box 2 max]
    set y1 [spare_extent $box 3 max]
    set complete [expr {[llength [lsort -unique $present]] == [dict size $roles]}]
    dict set groups $group [list complete $complete box [list $x0 $y0 $x1 $y1] \
      x [expr {($x0 + $x1) / 2}] y [expr {($y0 + $y1) / 2}]]
  }
  return $groups
}

# a spare flop has its clock and reset on a tie-low cell, so its name alone never leaves a register out
proc spare_flop_fault {inst} {
  global spare_tie_master
  foreach pin {CLK RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "[$inst getName] has no $pin pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "[$inst getName]/$pin is unconnected" }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $spare_tie_master} { set tied 1 }
    }
    if {!$tied} { return "[$inst getName] is named as a spare, but its $pin is on [$net getName]" }
  }
  return ""
}

# spare-named registers: {spares faults}
proc spare_flops {} {
  global spare_prefix
  set spares {}
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set fault [spare_flop_fault $inst]
    if {$fault eq ""} { lappend spares [$inst getName] } else { lappend faults $fault }
  }
  list $spares $faults
}

proc spare_input_loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc spare_register_clock {iterm} {
  global clock_gate_cell
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && [$master getName] ne $clock_gate_cell}
}

# nets that drive leaf buffers, the tree buffers whose output reaches register clock pins, by name
proc spare_leaf_nets {} {
  global spare_prefix tree_buffers
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] || [[$inst getMaster] getName] ni $tree_buffers} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$out getITerms] { if {[spare_register_clock $iterm]} { set leaf 1; break } }
    if {!$leaf} continue
    set net [[$inst findITerm A] getNet]
    dict set nets [$net getName] $net
  }
  return $nets
}

# the leaf net nearest a point in um that still has a free load once the loads given out before are counted,
# as {name distance}, with every pin of the net measured at its instance's origin
proc spare_nearest_net {nets taken x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_distance 1e12
  dict for {name net} $nets {
    set loads [expr {[spare_input_loads $net] + ([dict exists $taken $name] ? [dict get $taken $name] : 0)}]
    if {$loads >= 8} continue
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] px py
      set distance [expr {abs(double($px) / $dbu - $x) + abs(double($py) / $dbu - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { return {} }
  list $best $best_distance
}
