source flow/settings.tcl
set faults 0
proc fail {text} {
  global faults
  incr faults
  puts "FAIL $text"
}
foreach name {LEF DEF NETLIST} {
  if {![file exists $::env($name)]} { puts "FAIL no $name at $::env($name)"; exit 1 }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

utl::redirectStringBegin
set failed [catch { read_lef -library $::env(LEF) } message]
set text [utl::redirectStringEnd]
puts -nonewline $text
if {$failed} { puts "FAIL the LEF reader refused $::env(LEF): $message"; exit 1 }
foreach line [split $text \n] { if {[regexp {\[(WARNING|ERROR)} $line]} { fail "reader: $line" } }
set master [$db findMaster $design]
if {$master eq "NULL"} { puts "FAIL $::env(LEF) holds no macro $design"; exit 1 }

# outline: SIZE from the die, ORIGIN moving the die's corner to 0 0
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "size [expr {[$master getWidth] / double($dbu)}] by [expr {[$master getHeight] / double($dbu)}] um, the die is [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}] um"
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != -[$die xMin] || $origin_y != -[$die yMin]} { fail "origin $origin_x $origin_y, the die starts at [$die xMin] [$die yMin]" }
if {[$master getType] ne "BLOCK"} { fail "class [$master getType], not BLOCK" }

# outline of the settings
if {[llength $core_size] != 2} {
  fail "the settings give no outline for $outline"
} elseif {[$master getWidth] != round([lindex $core_size 0] * $dbu) || [$master getHeight] != round([lindex $core_size 1] * $dbu)} {
  fail "size [expr {[$master getWidth] / double($dbu)}] by [expr {[$master getHeight] / double($dbu)}] um, the $outline outline is [join $core_size { by }] um"
}

# ports of the final netlist, bit by bit, with their directions
set file [open $::env(NETLIST)]
set netlist [read $file]
close $file
if {![regexp "module $design\\s*\\(" $netlist]} { puts "FAIL $::env(NETLIST) holds no module $design"; exit 1 }
set ports {}
foreach {-> direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $netlist] {
  set io [string toupper $direction]
  if {$msb eq ""} { dict set ports $name $io; continue }
  for {set i [expr {min($msb, $lsb)}]} {$i <= max($msb, $lsb)} {incr i} { dict set ports "$name\[$i\]" $io }
}

# which edge a rectangle lies on, and the layer each side should carry
proc side_of {x0 y0 x1 y1} {
  global width height
  set sides {}
  if {$x0 <= 0} { lappend sides west }
  if {$x1 >= $width} { lappend sides east }
  if {$y0 <= 0} { lappend sides south }
  if {$y1 >= $height} { lappend sides north }
  if {[llength $sides] != 1} { return "none" }
  return [lindex $sides 0]
}
proc planned_side {name} {
  global pin_groups clock_ports
  if {$name in $clock_ports} { return south }
  dict for {side patterns} $pin_groups {
    foreach pattern $patterns { if {[string match $pattern $name]} { return $side } }
  }
  return ""
}
set planned_layer [dict create west [dict get $pin_layers horizontal] east [dict get $pin_layers horizontal] \
  south [dict get $pin_layers vertical] north [dict get $pin_layers vertical]]

# the routed design's pins, shapes in the master's frame
set routed {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  dict set routed [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

# the master's pins
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes] [llength [$mterm getMPins]]]
}

# pin count and directions against the netlist
set signal_pins [dict filter $lef_pins script {name pin} { expr {[lindex $pin 1] ni {POWER GROUND}} }]
if {[dict size $signal_pins] != [dict size $ports]} {
  fail "[dict size $signal_pins] signal pins, the netlist has [dict size $ports] port bits"
}
dict for {name direction} $ports {
  if {![dict exists $lef_pins $name]} { fail "port $name has no pin"; continue }
  if {[lindex [dict get $lef_pins $name] 0] ne $direction} { fail "pin $name is [lindex [dict get $lef_pins $name] 0], the netlist's port is $direction" }
}
dict for {name pin} $lef_pins {
  if {![dict exists $routed $name]} { fail "pin $name is not in the routed design" }
}

# side, layer and shape of every pin
dict for {name pin} $lef_pins {
  lassign $pin direction use shapes
  if {![llength $shapes]} { fail "pin $name has no shape"; continue }
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 2] ne $shapes} {
    fail "pin $name: shapes {$shapes}, the routed design's are {[lindex [dict get $routed $name] 2]}"
  }
  if {$use in {POWER GROUND}} continue
  set planned [planned_side $name]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set side [side_of $x0 $y0 $x1 $y1]
    if {$planned eq ""} { fail "pin $name is in no pin group of flow/settings.tcl"; continue }
    if {$side ne $planned} { fail "pin $name lies on side $side, planned $planned" }
    if {$layer ne [dict get $planned_layer $planned]} { fail "pin $name on $layer, the $planned side takes [dict get $planned_layer $planned]" }
  }
}

# signal pins where the outline's pin table puts them, one shape each
set listed {}
if {![file exists $pin_check_table]} {
  fail "no pin table at $pin_check_table"
} else {
  set file [open $pin_check_table]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] port layer pin_x pin_y pin_width pin_height
    if {![string is double -strict $pin_x] || ![string is double -strict $pin_y] || ![string is double -strict $pin_width] || ![string is double -strict $pin_height]} {
      fail "$pin_check_table: unreadable row '$line'"
      continue
    }
    dict set listed $port 1
    if {![dict exists $lef_pins $port]} { fail "pin $port of $pin_check_table is not in the abstract"; continue }
    set shapes [lindex [dict get $lef_pins $port] 2]
    set want [list $layer [expr {round(($pin_x - $pin_width / 2) * $dbu)}] [expr {round(($pin_y - $pin_height / 2) * $dbu)}] \
      [expr {round(($pin_x + $pin_width / 2) * $dbu)}] [expr {round(($pin_y + $pin_height / 2) * $dbu)}]]
    set matched [expr {[llength $shapes] == 1}]
    if {$matched} {
      lassign [lindex $shapes 0] shape_layer x0 y0 x1 y1
      foreach got [list $x0 $y0 $x1 $y1] wanted [lrange $want 1 end] { if {abs($got - $wanted) > 1} { set matched 0 } }
      if {$shape_layer ne $layer} { set matched 0 }
    }
    if {!$matched} { fail "pin $port off $pin_check_table: {$shapes}, the table has {$want}" }
  }
  close $file
}
dict for {name pin} $signal_pins {
  if {![dict exists $listed $name]} { fail "pin $name is not in $pin_check_table" }
}

# supply: the taps on the north edge, on the strap layer
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $name]} { fail "no pin $name"; continue }
  lassign [dict get $lef_pins $name] direction type shapes ports
  if {$type ne $use} { fail "pin $name is USE $type, not $use" }
  if {$ports != $supply_taps || [llength $shapes] != $supply_taps} { fail "pin $name has $ports ports of [llength $shapes] shapes, not $supply_taps" }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $strap_layer} { fail "pin $name has a shape on $layer, not $strap_layer" }
    if {[side_of $x0 $y0 $x1 $y1] ne "north"} { fail "pin $name has a shape off the north edge at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]" }
  }
}

# obstructions: each layer up to the straps, none above, all inside the outline
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strap_level [[$tech findLayer $strap_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {[$layer getRoutingLevel] > $strap_level} {
    if {[dict exists $obstructions $name]} { fail "[llength [dict get $obstructions $name]] obstructions on $name, which is the chip's" }
    dict for {pin item} $lef_pins {
      foreach shape [lindex $item 2] { if {[lindex $shape 0] eq $name} { fail "pin $pin has a shape on $name, which is the chip's" } }
    }
  } elseif {![dict exists $obstructions $name]} {
    fail "no obstruction on $name"
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc subtract {rects cutters} {
  foreach cut $cutters {
    set kept {}
    foreach r $rects {
      if {![overlaps $r $cut]} { lappend kept $r; continue }
      lassign $r x0 y0 x1 y1
      lassign $cut cx0 cy0 cx1 cy1
      set cx0 [expr {max($cx0, $x0)}]; set cy0 [expr {max($cy0, $y0)}]
      set cx1 [expr {min($cx1, $x1)}]; set cy1 [expr {min($cy1, $y1)}]
      if {$cy0 > $y0} { lappend kept [list $x0 $y0 $x1 $cy0] }
      if {$cy1 < $y1} { lappend kept [list $x0 $cy1 $x1 $y1] }
      if {$cx0 > $x0} { lappend kept [list $x0 $cy0 $cx0 $cy1] }
      if {$cx1 < $x1} { lappend kept [list $cx1 $cy0 $x1 $cy1] }
    }
    set rects $kept
  }
  return $rects
}

# each pin stays reachable: no obstruction within its layer's spacing of it
# and the block stays covered: what the obstructions leave open lies within reach of a pin on that layer
set reach_pitches [expr {[info exists ::env(OPEN_REACH)] ? $::env(OPEN_REACH) : 2}]
dict for {name rects} $obstructions {
  set layer [$tech findLayer $name]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { fail "$name obstruction [join $rect] reaches out of the outline" }
  }
  set windows {}
  dict for {pin item} $lef_pins {
    foreach shape [lindex $item 2] {
      lassign $shape layer_name x0 y0 x1 y1
      if {$layer_name ne $name} continue
      set spacing [expr {max([$layer getSpacing], [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]])}]
      set halo [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      foreach rect $rects {
        if {[overlaps $rect $halo]} { fail "pin $pin on $name: obstruction [join $rect] within [expr {$spacing / double($dbu)}] um of it" }
      }
      set reach [expr {$reach_pitches * max([$layer getPitch], $spacing)}]
      lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
  }
  if {[$layer getRoutingLevel] > $strap_level} continue
  set open [subtract [list [list 0 0 $width $height]] $rects]
  set far [subtract $open $windows]
  set area [tcl::mathop::+ 0.0 {*}[lmap rect $far { lassign $rect x0 y0 x1 y1; expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu} }]]
  if {[llength $far]} { fail "$name: [llength $far] open areas of [format %.3f $area] um2 away from every pin, the first at [join [lindex $far 0]]" }
  puts [format "%-10s %4d obstructions, %4d open areas next to pins" $name [llength $rects] [llength $open]]
}

puts "abstract: [dict size $lef_pins] pins ([dict size $signal_pins] signal), size [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}] um, obstructions on [lsort [dict keys $obstructions]]"
if {$faults} {
  puts "FAIL $faults faults in $::env(LEF)"
  exit 1
}
puts "pass abstract $::env(LEF)"
