source flow/common.tcl
source flow/spare_cells.tcl
load_stage scan_stitch func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the mix: every input on one tie, no tie over the fanout limit
set roles [spare_roles]
set tied {}
dict for {tie loads} $spare_ties {
  if {[dict get $roles $tie] ne $spare_tie_master} { error "$tie is not a $spare_tie_master" }
  set inputs 0
  foreach role $loads {
    if {[dict exists $tied $role]} { error "$role is on two ties" }
    dict set tied $role $tie
    foreach mterm [[$db findMaster [dict get $roles $role]] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
  }
  if {$inputs > $spare_tie_limit} { error "$tie drives $inputs inputs, more than $spare_tie_limit" }
  puts "$tie drives $inputs inputs of $loads"
}
dict for {role master} $roles {
  if {$master ne $spare_tie_master && ![dict exists $tied $role]} { error "$role is on no tie" }
}

# rows by their lower edge, in database units
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
lassign [spare_core] core_x0 core_y0 core_x1 core_y1

proc on_rows {x y} {
  global rows row_height core_y0 dbu
  set base [expr {round($core_y0 * $dbu)}]
  set key [expr {$base + int((round($y * $dbu) - $base) / $row_height) * $row_height}]
  if {![dict exists $rows $key]} { return 0 }
  foreach segment [dict get $rows $key] {
    if {round($x * $dbu) >= [lindex $segment 0] && round($x * $dbu) <= [lindex $segment 1]} { return 1 }
  }
  return 0
}

# keep-out: macros, blockages of either kind, and groups already placed
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend keep_out [spare_box [$inst getBBox]] }
}
foreach blockage [$block getBlockages] { lappend keep_out [spare_box [$blockage getBBox]] }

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
puts [format "group of %d cells, %.2f x %.2f um" [dict size $roles] [spare_um $group_width] [spare_um [expr {2 * $row_height}]]]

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

# group centers for a box: rows of points staggered by half a pitch
# with edge gap b, row pitch D + b and point pitch 2 (D - b), a point between rows and a point at the box's edge are
# both within D, and b follows from the box's height and the row count
proc lattice {box reach} {
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set count 1} {$count <= 12} {incr count} {
    if {$count == 1} {
      set edge [expr {$height / 2}]
      set row_pitch 0
    } else {
      set edge [expr {($height - ($count - 1) * $reach) / ($count + 1)}]
      set row_pitch [expr {$reach + $edge}]
    }
    if {$edge < 0} break
    if {$edge >= $reach} continue
    # the pitch shrinks to fit the width, so that the points of a row end on the box's ends
    set steps [expr {int(ceil($width / (2 * ($reach - $edge))))}]
    set pitch [expr {$width / $steps}]
    set points {}
    for {set row 0} {$row < $count} {incr row} {
      set y [expr {$y0 + $edge + $row * $row_pitch}]
      if {$count == 1} {
        for {set step 0} {$step < $steps} {incr step} { lappend points [list [expr {$x0 + ($step + 0.5) * $pitch}] $y] }
      } elseif {$row % 2} {
        for {set step 0} {$step < $steps} {incr step} { lappend points [list [expr {$x0 + ($step + 0.5) * $pitch}] $y] }
      } else {
        for {set step 0} {$step <= $steps} {incr step} { lappend points [list [expr {$x0 + $step * $pitch}] $y] }
      }
    }
    if {$best eq "" || [llength $points] < [llength $best]} { set best $points }
  }
  return $best
}

# worst distance from a point of the rows in the region to the nearest group, sampled every 5 um
proc coverage {boxes centers} {
  set worst 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set y [expr {$y0 + 1.0}]} {$y < $y1} {set y [expr {$y + 5.0}]} {
      for {set x [expr {$x0 + 1.0}]} {$x < $x1} {set x [expr {$x + 5.0}]} {
        if {![on_rows $x $y]} continue
        set near 1e12
        foreach center $centers {
          set near [expr {min($near, abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]))}]
        }
        set worst [expr {max($worst, $near)}]
      }
    }
  }
  return $worst
}

# each region in turn; a region whose sampled worst distance misses its limit is laid out again 5 um tighter
set regions [spare_region_boxes]
set centers {}
set summary {}
dict for {region spec} $spare_regions {
  set limit [dict get $spec distance]
  set letter [dict get $spec letter]
  set reach [expr {$limit - $spare_margin}]
  set saved_keep_out $keep_out
  while 1 {
    set keep_out $saved_keep_out
    set placed {}
    set index 0
    foreach box [dict get $regions $region] {
      foreach point [lattice $box $reach] {
        lassign [find_place {*}$point] left lower
        lappend placed [list [format %s%02d $letter $index] $left $lower]
        lappend keep_out [list [expr {double($left) / $dbu - $spare_clearance}] [expr {double($lower) / $dbu - $spare_clearance}] \
          [expr {double($left + $group_width) / $dbu + $spare_clearance}] [expr {double($lower + 2 * $row_height) / $dbu + $spare_clearance}]]
        incr index
      }
    }
    set trial $centers
    foreach group $placed {
      lassign $group - left lower
      lappend trial [list [expr {double($left + $group_width / 2) / $dbu}] [expr {double($lower + $row_height) / $dbu}]]
    }
    set worst [coverage [dict get $regions $region] $trial]
    puts [format "%-16s %3d groups for %.0f um, worst point %.1f um, limit %.0f um" $region [llength $placed] $reach $worst $limit]
    if {$worst <= $limit} break
    set reach [expr {$reach - 5.0}]
    if {$reach < $limit / 2} { error "$region: no pattern keeps every point within $limit um" }
  }
  foreach group $placed {
    lassign $group name left lower
    place_group $name $left $lower
  }
  set centers $trial
  lappend summary [list $region [llength $placed] $reach $worst $limit]
}

# groups as placed, and their area
set area 0.0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set area [expr {$area + [spare_um [[$inst getMaster] getWidth]] * [spare_um [[$inst getMaster] getHeight]]}]
  }
}
file mkdir $flow_dir/spares
set report [open $flow_dir/spares/groups.txt w]
puts $report "region\tgroups\treach_um\tworst_um\tlimit_um"
foreach row $summary { puts $report [join $row \t] }
puts $report "group\tx_um\ty_um\tcomplete"
dict for {group spec} [spare_groups] {
  puts $report [format "%s\t%.2f\t%.2f\t%d" $group [dict get $spec x] [dict get $spec y] [dict get $spec complete]]
}
close $report
set groups [spare_groups]
set incomplete [lmap group [dict keys $groups] { expr {[dict get $groups $group complete] ? [continue] : $group} }]
if {[llength $incomplete]} { error "incomplete spare groups: $incomplete" }
puts [format "%d spare groups, %d cells, %.1f um2" [dict size $groups] [expr {[dict size $groups] * [dict size $roles]}] $area]

save_stage spares
