source flow/common.tcl

read_kit slow
read_verilog $synth_dir/$design.v
link_design $design
read_constraints func
file mkdir $flow_dir/floorplan
check_constraints $flow_dir/floorplan/check_setup.rpt

# outline from the cell area after scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {[llength $core_size]} {
  lassign $core_size width height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set width [expr {sqrt($core_area * $aspect_ratio)}]
  set height [expr {$core_area / $width}]
}
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
puts [format "outline %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
lassign $core_margin margin_x margin_y
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] -site CoreSite
lassign [lmap value [[[ord::get_db_block] getCoreArea] ll] { expr {double($value) / $dbu} }] core_left core_bottom
lassign [lmap value [[[ord::get_db_block] getCoreArea] ur] { expr {double($value) / $dbu} }] core_right core_top

# tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

proc size_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc grid {value} { expr {round($value / 0.005) * 0.005} }

# rows hang from the north edge with band A below the first, and the last row lies on the south edge
# the rows between face away from each other and keep macro_row_gap apart
set row_top $core_top
foreach {row spec} $macro_rows {
  set insts [lmap wrapper [dict get $spec macros] { find_macro $wrapper }]
  set row_width [expr {$macro_channel * ([llength $insts] - 1)}]
  set row_height 0.0
  foreach inst $insts {
    lassign [size_um $inst] w h
    set row_width [expr {$row_width + $w}]
    set row_height [expr {max($row_height, $h)}]
  }
  if {$row_width > $core_right - $core_left} { error "row $row is [format %.2f $row_width] um wide, the core [expr {$core_right - $core_left}] um" }
  set x [expr {[dict get $spec align] eq "east" ? $core_right - $row_width : $core_left}]
  foreach inst $insts {
    lassign [size_um $inst] w h
    set y [expr {$row eq [lindex $macro_rows end-1] ? $core_bottom : $row_top - $h}]
    place_macro -macro_name [$inst getName] -location [list [grid $x] [grid $y]] -orientation [dict get $spec orient] -exact
    set x [expr {$x + $w + $macro_channel}]
  }
  if {$row eq [lindex $macro_rows 0]} {
    set band_a [list [expr {$row_top - $row_height - $band_a_height}] [expr {$row_top - $row_height}]]
    set row_top [lindex $band_a 0]
  } else {
    set row_top [expr {$row_top - $row_height - $macro_row_gap}]
  }
  if {$row_top < $core_bottom} { error "the macro rows do not fit the core" }
}

# every macro inside the core, on the grid, and clear of the others
set manufacturing_grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} { error "[$inst getName] is off the manufacturing grid" }
  foreach other $boxes {
    if {min([$box xMax], [lindex $other 3]) > max([$box xMin], [lindex $other 1]) && min([$box yMax], [lindex $other 4]) > max([$box yMin], [lindex $other 2])} {
      error "[$inst getName] overlaps [lindex $other 0]"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# soft blockages in the channels of each row
foreach {row spec} $macro_rows {
  set boxes [lmap wrapper [dict get $spec macros] { box_um [find_macro $wrapper] }]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    create_blockage -soft -region [list [lindex $left 2] [expr {min([lindex $left 1], [lindex $right 1])}] \
      [lindex $right 0] [expr {max([lindex $left 3], [lindex $right 3])}]]
  }
}

# hard blockages in gaps narrower than a channel between rows, which no pin faces
set macros [lmap wrapper [dict keys $macro_master] { box_um [find_macro $wrapper] }]
foreach upper $macros {
  foreach lower $macros {
    lassign $upper ux0 uy0 ux1 uy1
    lassign $lower lx0 ly0 lx1 ly1
    set x0 [expr {max($ux0, $lx0)}]
    set x1 [expr {min($ux1, $lx1)}]
    if {$x1 > $x0 && $uy0 > $ly1 && $uy0 - $ly1 < $macro_channel} {
      create_blockage -region [list $x0 $ly1 $x1 $uy0]
    }
  }
}
cut_rows -halo_width_x $row_halo

save_stage floorplan
