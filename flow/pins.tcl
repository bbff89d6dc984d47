source flow/common.tcl
load_stage pdn func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# free stretches of an edge, away from the macros that lie on it
proc edge_spans {edge} {
  global width height macro_master pin_margin
  set length [expr {$edge in {left right} ? $height : $width}]
  set taken {}
  foreach wrapper [dict keys $macro_master] {
    lassign [box_um [find_macro $wrapper]] x0 y0 x1 y1
    set near [expr {$pin_margin + 1}]
    set touches [dict get [list left [expr {$x0 < $near}] right [expr {$x1 > $width - $near}] \
      bottom [expr {$y0 < $near}] top [expr {$y1 > $height - $near}]] $edge]
    if {!$touches} continue
    lappend taken [expr {$edge in {left right} ? [list $y0 $y1] : [list $x0 $x1]}]
  }
  set spans {}
  set start 0.0
  foreach span [lsort -real -index 0 $taken] {
    lassign $span lo hi
    if {$lo - $pin_margin > $start} { lappend spans [list $start [expr {$lo - $pin_margin}]] }
    set start [expr {max($start, $hi + $pin_margin)}]
  }
  if {$start < $length} { lappend spans [list $start $length] }
  return $spans
}

proc span_at {edge position} {
  foreach span [edge_spans $edge] {
    if {[lindex $span 0] <= $position && $position <= [lindex $span 1]} { return $span }
  }
  error "no free stretch of the $edge edge at $position um"
}

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

# the supply straps reach the south edge with a via stack down to the rails, so no pin may sit under one
set strap [[[ord::get_db] getTech] findLayer $strap_layer]
set strap_spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $strap || [$wire yMin] > 0} continue
      lappend strap_spans [list [expr {double([$wire xMin]) / $dbu - $strap_clearance}] [expr {double([$wire xMax]) / $dbu + $strap_clearance}]]
    }
  }
}
if {![llength $strap_spans]} { error "no $strap_layer strap reaches the south edge" }
set exclude {}
foreach span $strap_spans { lappend exclude -exclude [format "bottom:%.2f-%.2f" {*}$span] }
puts "pins kept off [llength $strap_spans] straps on the south edge"

proc under_strap {x} {
  foreach span $::strap_spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { return 1 }
  }
  return 0
}

# frame stream into band A from the west
set north [lmap wrapper [dict get $macro_rows north macros] { box_um [find_macro $wrapper] }]
set band_a_middle [expr {[tcl::mathfunc::min {*}[lmap box $north { lindex $box 1 }]] - $band_a_height / 2}]
lassign [span_at left $band_a_middle] lo hi
set_io_pin_constraint -pin_names [port_names [dict get $pin_groups west]] -region left:$lo-$hi

# calls leave the junction to the east
set middle [lmap wrapper [dict get $macro_rows middle1 macros] { box_um [find_macro $wrapper] }]
lappend middle {*}[lmap wrapper [dict get $macro_rows middle2 macros] { box_um [find_macro $wrapper] }]
set junction [expr {([tcl::mathfunc::min {*}[lmap box $middle { lindex $box 1 }]] + \
  [tcl::mathfunc::max {*}[lmap box $middle { lindex $box 3 }]]) / 2}]
lassign [span_at right $junction] lo hi
set lo [expr {max($lo, $junction - $east_pin_window / 2)}]
set hi [expr {min($hi, $junction + $east_pin_window / 2)}]
set_io_pin_constraint -pin_names [port_names [dict get $pin_groups east]] -region right:$lo-$hi

# bus, test and resets in the south-west
lassign [span_at bottom 0.0] lo hi
set_io_pin_constraint -pin_names [port_names [dict get $pin_groups south]] -region bottom:$lo-$hi

# a release keeps the pins of the one before it, from a table of that release's layout
if {$pin_table ne ""} {
  set file [open $pin_table]
  set rows [lmap line [split [read $file] \n] { expr {[string match #* $line] || [string trim $line] eq "" ? [continue] : [split $line \t]} }]
  close $file
  set listed [lsort [lmap row $rows { lindex $row 0 }]]
  set ports [lsort [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] eq "SIGNAL" ? [$bterm getName] : [continue]} }]]
  if {$listed ne $ports} { error "$pin_table does not list exactly the signal ports of the design" }
  foreach row $rows {
    lassign $row port layer x y width height status
    set placed [expr {$status eq "placed" ? "-placed_status" : ""}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$placed
  }
  puts "pins from $pin_table: [llength $rows]"
} else {
  # clocks at the mouth of the channel that climbs to the centre, moved sideways off any strap
  lassign $clock_channel west_macro east_macro
  set mouth_west [lindex [box_um [find_macro $west_macro]] 2]
  set mouth_east [lindex [box_um [find_macro $east_macro]] 0]
  set mouth [expr {($mouth_west + $mouth_east) / 2}]
  set first [expr {$mouth - $clock_pin_spacing * ([llength $clock_ports] - 1) / 2.0}]
  set last_shift [expr {($mouth_east - $mouth_west - $clock_pin_spacing * ([llength $clock_ports] - 1)) / 2 - 1.0}]
  set placed 0
  for {set step 0} {$step * 0.48 <= $last_shift && !$placed} {incr step} {
    foreach shift [list [expr {$step * 0.48}] [expr {-$step * 0.48}]] {
      set xs {}
      for {set i 0} {$i < [llength $clock_ports]} {incr i} { lappend xs [expr {$first + $shift + $i * $clock_pin_spacing}] }
      if {![llength [lmap x $xs { expr {[under_strap $x] ? 1 : [continue]} }]]} { set placed 1; break }
    }
  }
  if {!$placed} { error "no place for the clock pins clear of the straps in the mouth from $mouth_west to $mouth_east um" }
  foreach port $clock_ports x $xs {
    place_pin -pin_name $port -layer [dict get $pin_layers vertical] -location [list $x 0] -force_to_die_boundary
  }

  if {$pin_order_table eq ""} {
    place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical] {*}$exclude
  } else {
    # each side in the order of the table, west and east pins at the table's spacing around their new centre,
    # the south pins packed at pin_pitch from the table's first one, stepping over the straps
    set file [open $pin_order_table]
    set rows [lmap line [split [read $file] \n] { expr {[string match #* $line] || [string trim $line] eq "" ? [continue] : [split $line \t]} }]
    close $file
    set sides {}
    foreach row $rows {
      set port [lindex $row 0]
      if {$port in $clock_ports} continue
      set side south
      dict for {group patterns} $pin_groups {
        foreach pattern $patterns { if {[string match $pattern $port]} { set side $group } }
      }
      dict lappend sides $side $row
    }
    foreach {side centre} [list west $band_a_middle east $junction] {
      set side_rows [lsort -real -index 3 [dict get $sides $side]]
      set first [lindex $side_rows 0 3]
      set last [lindex $side_rows end 3]
      set shift [expr {round(($centre - ($first + $last) / 2) / 0.42) * 0.42}]
      lassign [span_at [expr {$side eq "west" ? "left" : "right"}] $centre] lo hi
      if {$first + $shift < $lo || $last + $shift > $hi} { error "the $side pins from [format %.2f [expr {$first + $shift}]] to [format %.2f [expr {$last + $shift}]] um leave the free stretch" }
      foreach row $side_rows {
        lassign $row port layer x y pin_width pin_height status
        set x [expr {$side eq "west" ? $pin_width / 2 : $width - $pin_width / 2}]
        place_pin -pin_name $port -layer $layer -location [list $x [expr {$y + $shift}]] -pin_size [list $pin_width $pin_height]
      }
    }
    set side_rows [lsort -real -index 2 [dict get $sides south]]
    lassign [span_at bottom 0.0] lo hi
    set x [lindex $side_rows 0 2]
    foreach row $side_rows {
      lassign $row port layer - y pin_width pin_height status
      while {[under_strap [expr {$x - $pin_width / 2}]] || [under_strap [expr {$x + $pin_width / 2}]]} { set x [expr {$x + $pin_pitch}] }
      if {$x + $pin_width / 2 > $hi} { error "the south pins reach [format %.2f $x] um, past the free stretch that ends at [format %.2f $hi] um" }
      place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
      set x [expr {$x + $pin_pitch}]
    }
    puts "pins in the order of $pin_order_table: [llength $rows]"
  }
}

save_stage pins
