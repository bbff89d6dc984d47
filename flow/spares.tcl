source flow/common.tcl
source flow/spare_cells.tcl
load_stage scan_stitch func

set db [ord::get_db]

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

source flow/spare_place.tcl
puts [format "group of %d cells, %.2f x %.2f um" [dict size $roles] [spare_um $group_width] [spare_um [expr {2 * $row_height}]]]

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

# group centers: the lattice points of the region moved, a few times over, to the mean of the flops nearest each
# a point that no flop is nearest to is taken to the flop that lies farthest from every point
proc cluster {points seeds} {
  set centers $seeds
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat [llength $centers] {0.0 0.0 0}]
    set spread {}
    foreach point $points {
      lassign $point x y
      set near 1e12
      set index 0
      set chosen 0
      foreach center $centers {
        set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$distance < $near} {
          set near $distance
          set chosen $index
        }
        incr index
      }
      lassign [lindex $sums $chosen] sx sy count
      lset sums $chosen [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
      lappend spread [list $near $x $y]
    }
    set spread [lsort -real -decreasing -index 0 $spread]
    set moved 0.0
    set next {}
    foreach sum $sums center $centers {
      lassign $sum sx sy count
      if {$count} {
        set center_now [list [expr {$sx / $count}] [expr {$sy / $count}]]
      } else {
        set center_now [lrange [lindex $spread 0] 1 2]
        set spread [lrange $spread 1 end]
      }
      set moved [expr {max($moved, abs([lindex $center_now 0] - [lindex $center 0]) + abs([lindex $center_now 1] - [lindex $center 1]))}]
      lappend next $center_now
    }
    set centers $next
    if {$moved < 0.1} break
  }
  return $centers
}

# each region in turn: the moved lattice, then a group for the worst flop while one lies beyond its reach
set regions [spare_region_boxes]
set flops [flop_points]
set summary {}
dict for {region spec} $spare_regions {
  set letter [dict get $spec letter]
  set points [expr {[dict exists $flops $region] ? [dict get $flops $region] : {}}]
  set stands [lmap point $points { lrange $point 3 4 }]
  set seeds {}
  if {[llength $points]} {
    foreach box [dict get $regions $region] { lappend seeds {*}[lattice $box [expr {[dict get $spec distance] - $spare_margin}]] }
  }
  foreach center [cluster $stands $seeds] {
    if {[catch {find_place {*}$center} place]} {
      # a mean between two clusters can fall on a macro, and the flop nearest it then stands in
      set nearest [lindex [lsort -real -index 0 [lmap stand $stands { list [expr {abs([lindex $stand 0] - [lindex $center 0]) + abs([lindex $stand 1] - [lindex $center 1])}] {*}$stand }]] 0]
      set place [find_place {*}[lrange $nearest 1 2]]
    }
    add_group $letter {*}$place
  }
  set added [cover $letter $points]
  set worst [tcl::mathfunc::max 0.0 {*}[lmap point $points { nearest_center {*}[lrange $point 0 1] }]]
  puts [format "%-16s %5d flops, %3d groups, %d of them added, worst flop %.1f um, limit %.0f um" \
    $region [llength $points] [expr {[llength $seeds] + $added}] $added $worst [dict get $spec distance]]
  lappend summary [list $region [llength $points] [expr {[llength $seeds] + $added}] $added [format %.1f $worst] [dict get $spec distance]]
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
puts $report "region\tflops\tgroups\tadded\tworst_um\tlimit_um"
foreach row $summary { puts $report [join $row \t] }
puts $report "group\tx_um\ty_um\tcomplete"
dict for {group spec} [spare_groups] {
  puts $report [format "%s\t%.2f\t%.2f\t%d" $group [dict get $spec x] [dict get $spec y] [dict get $spec complete]]
}
close $report
set groups [spare_groups]
check_reach
puts [format "%d spare groups, %d cells, %.1f um2" [dict size $groups] [expr {[dict size $groups] * [dict size $roles]}] $area]

save_stage spares
