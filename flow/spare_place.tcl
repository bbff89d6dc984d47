set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows by their lower edge, in database units
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
lassign [spare_core] core_x0 core_y0 core_x1 core_y1

# keep-out: macros, blockages of either kind, and groups already placed
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend keep_out [spare_box [$inst getBBox]] }
}
foreach blockage [$block getBlockages] { lappend keep_out [spare_box [$blockage getBBox]] }
dict for {group spec} [spare_groups] {
  lassign [dict get $spec box] x0 y0 x1 y1
  lappend keep_out [list [expr {$x0 - $spare_clearance}] [expr {$y0 - $spare_clearance}] [expr {$x1 + $spare_clearance}] [expr {$y1 + $spare_clearance}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) - max($ax0, $bx0) > 0.001 && min($ay1, $by1) - max($ay0, $by0) > 0.001}
}

# group width in database units, the longer of its two rows
set group_width 0
foreach row $spare_rows {
  set width 0
  foreach {role master} $row { incr width [[$db findMaster $master] getWidth] }
  set group_width [expr {max($group_width, $width)}]
}

# nearest free place for a group: two rows that both span it, clear of the keep-out
set offsets {}
for {set dy -16} {$dy <= 16} {incr dy} {
  for {set dx -15} {$dx <= 15} {incr dx} { lappend offsets [list [expr {abs($dx) * 4.8 + abs($dy) * [spare_um $row_height]}] $dx $dy] }
}
set offsets [lsort -real -index 0 $offsets]
proc find_place {x y} {
  global offsets rows row_height group_width keep_out spare_clearance dbu core_y0
  set base [expr {round($core_y0 * $dbu)}]
  foreach offset $offsets {
    lassign $offset - dx dy
    set lower [expr {$base + int((round($y * $dbu) - $base) / $row_height - 1 + $dy) * $row_height}]
    set upper [expr {$lower + $row_height}]
    if {![dict exists $rows $lower] || ![dict exists $rows $upper]} continue
    foreach segment [dict get $rows $lower] {
      lassign $segment sx0 sx1 orient site
      set left [expr {$sx0 + round(((round(($x + $dx * 4.8) * $dbu) - $group_width / 2) - $sx0) / double($site)) * $site}]
      set right [expr {$left + $group_width}]
      if {$left < $sx0 || $right > $sx1} continue
      set spans 0
      foreach other [dict get $rows $upper] {
        if {[lindex $other 0] <= $left && [lindex $other 1] >= $right && ($left - [lindex $other 0]) % [lindex $other 3] == 0} { set spans 1 }
      }
      if {!$spans} continue
      set box [list [expr {double($left) / $dbu - $spare_clearance}] [expr {double($lower) / $dbu - $spare_clearance}] \
        [expr {double($right) / $dbu + $spare_clearance}] [expr {double($upper + $row_height) / $dbu + $spare_clearance}]]
      set free 1
      foreach area $keep_out {
        if {[overlap $box $area]} { set free 0; break }
      }
      if {$free} { return [list $left $lower] }
    }
  }
  error [format "no place for a spare group near %.1f %.1f" $x $y]
}

proc row_orient {y} {
  global rows
  lindex [lindex [dict get $rows $y] 0] 2
}

proc place_group {name left lower} {
  global db block spare_prefix spare_rows spare_ties row_height
  set cells {}
  set y $lower
  foreach row $spare_rows {
    set x $left
    foreach {role master} $row {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${spare_prefix}${name}_$role]
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set cells $role $inst
      incr x [[$inst getMaster] getWidth]
    }
    incr y $row_height
  }
  dict for {tie loads} $spare_ties {
    set net [odb::dbNet_create $block ${spare_prefix}${name}_low_[lindex [split $tie _] end]]
    [[dict get $cells $tie] findITerm L_LO] connect $net
    foreach role $loads {
      foreach iterm [[dict get $cells $role] getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
    }
    $net setDoNotTouch 1
  }
  # gates and ties are kept from repair, the flops stay free for the tree builder
  dict for {role inst} $cells {
    if {![string match flop_* $role]} { $inst setDoNotTouch 1 }
  }
}

proc group_center {left lower} {
  global group_width row_height dbu
  list [expr {double($left + $group_width / 2) / $dbu}] [expr {double($lower + $row_height) / $dbu}]
}

proc reserve {left lower} {
  global keep_out group_width row_height dbu spare_clearance
  lappend keep_out [list [expr {double($left) / $dbu - $spare_clearance}] [expr {double($lower) / $dbu - $spare_clearance}] \
    [expr {double($left + $group_width) / $dbu + $spare_clearance}] [expr {double($lower + 2 * $row_height) / $dbu + $spare_clearance}]]
}


# the group of the next free name of a region, placed and kept out of later searches, as its center in um
proc add_group {letter left lower} {
  global block spare_prefix spare_centers
  for {set index 0} {[$block findInst [format %s%s%02d_flop_0 $spare_prefix $letter $index]] ne "NULL"} {incr index} {}
  if {$index > 99} { error "no free name for a spare group of region $letter" }
  place_group [format %s%02d $letter $index] $left $lower
  reserve $left $lower
  lappend spare_centers [group_center $left $lower]
}
set spare_centers [lmap {group spec} [spare_groups] { list [dict get $spec x] [dict get $spec y] }]

proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}
}

# functional flops as {name x y region}, their centers in um
proc functional_flops {} {
  global spare_prefix clock_gate_cell
  set regions [spare_region_boxes]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$master getName] eq $clock_gate_cell} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    lassign [box_um $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lappend found [list [$inst getName] $x $y [spare_region_of $x $y $regions]]
  }
  return $found
}

# the flops that each region's groups cover, as {x y reach stand_x stand_y}, the stand being where a group for the
# flop may go; the reach is the limit less the margin
# a flop outside every region keeps the limit of its own class, and the nearest region takes it, its stand on the
# point of that region nearest the flop
proc flop_points {} {
  global spare_margin
  set regions [spare_region_boxes]
  set points {}
  foreach flop [functional_flops] {
    lassign $flop - x y region
    set reach [expr {[spare_limit $region] - $spare_margin}]
    set stand [list $x $y]
    if {$region eq "other"} {
      set nearest 1e12
      dict for {name boxes} $regions {
        foreach box $boxes {
          if {[box_distance $x $y $box] >= $nearest} continue
          set nearest [box_distance $x $y $box]
          set region $name
          lassign $box bx0 by0 bx1 by1
          set stand [list [expr {min(max($x, $bx0), $bx1)}] [expr {min(max($y, $by0), $by1)}]]
        }
      }
    }
    dict lappend points $region [list $x $y $reach {*}$stand]
  }
  return $points
}

proc nearest_center {x y} {
  global spare_centers
  set near 1e12
  foreach center $spare_centers { set near [expr {min($near, abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]))}] }
  return $near
}

# a group at the stand of the flop farthest beyond its reach, until none is; gives the number of groups added
proc cover {letter points} {
  set added 0
  set last ""
  while 1 {
    set worst ""
    set worst_excess 0.0
    foreach point $points {
      lassign $point x y reach
      set excess [expr {[nearest_center $x $y] - $reach}]
      if {$excess > $worst_excess} {
        set worst $point
        set worst_excess $excess
      }
    }
    if {$worst eq ""} { return $added }
    if {$worst eq $last} { error [format "no place for a spare group within reach of the flop at %.1f %.1f" {*}[lrange $worst 0 1]] }
    set last $worst
    add_group $letter {*}[find_place {*}[lrange $worst 3 4]]
    incr added
  }
}

# every functional flop within the limit of its region from a complete group
proc check_reach {} {
  set groups [spare_groups]
  set incomplete [lmap group [dict keys $groups] { expr {[dict get $groups $group complete] ? [continue] : $group} }]
  if {[llength $incomplete]} { error "incomplete spare groups: $incomplete" }
  set centers [lmap {group spec} $groups { list [dict get $spec x] [dict get $spec y] }]
  set beyond {}
  set reach {}
  foreach flop [functional_flops] {
    lassign $flop name x y region
    set near 1e12
    foreach center $centers { set near [expr {min($near, abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]))}] }
    if {$near > [spare_limit $region]} { lappend beyond [format "%s (%s, %.1f um)" $name $region $near] }
    lassign [expr {[dict exists $reach $region] ? [dict get $reach $region] : {0 0.0}}] count worst
    dict set reach $region [list [incr count] [expr {max($worst, $near)}]]
  }
  dict for {region entry} $reach {
    puts [format "spare reach %-16s %5d flops, farthest %.1f um from a complete group, limit %.0f um" $region {*}$entry [spare_limit $region]]
  }
  if {[llength $beyond]} { error "[llength $beyond] flops beyond the limit of their region from a complete group: [lrange $beyond 0 4]" }
}
