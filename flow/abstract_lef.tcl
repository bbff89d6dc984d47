source flow/common.tcl
set handoff $::env(HANDOFF_DIR)
set out [expr {[info exists ::env(LEF_OUT)] ? $::env(LEF_OUT) : "$handoff/$design.lef"}]
file mkdir [file dirname $out]
read_db $flow_dir/final/$design.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# the clock ports are those that the functional constraints make clocks of
foreach lib [corner_libs slow] { read_liberty $lib }
read_constraints func
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}

# rectangles are {x0 y0 x1 y1} in database units
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc clip {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}
proc grow {a by} {
  lassign $a x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}
# the rectangles that cover a less every cutter
proc subtract {rects cutters} {
  foreach cut $cutters {
    set kept {}
    foreach r $rects {
      if {![overlaps $r $cut]} { lappend kept $r; continue }
      lassign $r x0 y0 x1 y1
      lassign [clip $r $cut] cx0 cy0 cx1 cy1
      if {$cy0 > $y0} { lappend kept [list $x0 $y0 $x1 $cy0] }
      if {$cy1 < $y1} { lappend kept [list $x0 $cy1 $x1 $y1] }
      if {$cx0 > $x0} { lappend kept [list $x0 $cy0 $cx0 $cy1] }
      if {$cx1 < $x1} { lappend kept [list $cx1 $cy0 $x1 $cy1] }
    }
    set rects $kept
  }
  return $rects
}

# pins: {name net direction use {{layer rect} ...}}
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { error "pin $name is not placed" }
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {![llength $boxes]} { error "pin $name has no shape" }
  set use [$bterm getSigType]
  if {$use eq "SIGNAL" && $name in $clock_sources} { set use CLOCK }
  lappend pins [list $name [[$bterm getNet] getName] [$bterm getIoType] $use $boxes]
}

# a pin's cut-out: its shape grown by a clearance of one pitch of its layer, at least the spacing for its size,
# and kept within the die. Inside a cut-out the shapes of other nets stay covered; those of the pin's net stay open.
proc clearance {layer rect} {
  lassign $rect x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  expr {max([$layer getPitch], [$layer getSpacing], [$layer getSpacing $width $length])}
}
set cutouts {}
foreach pin $pins {
  lassign $pin name net direction use boxes
  foreach item $boxes {
    lassign $item layer rect
    dict lappend cutouts [$layer getName] [list [clip [grow $rect [clearance $layer $rect]] $die_box] $net]
  }
}

# shapes of the block near the cut-outs by layer: {rect net}, net empty for cells; every layer with a shape is noted
set bin_size [expr {20 * $dbu}]
set bins {}
dict for {lname cuts} $cutouts {
  foreach cut $cuts {
    lassign [lindex $cut 0] x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} { dict set bins $lname,$bx,$by 1 }
    }
  }
}
set shapes {}
set used_layers {}
proc add_shape {layer rect net} {
  global shapes used_layers bins bin_size
  set lname [$layer getName]
  dict set used_layers $lname 1
  lassign $rect x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {[dict exists $bins $lname,$bx,$by]} { dict lappend shapes $lname [list $rect $net]; return }
    }
  }
}
# routed signal nets
set used_levels {}
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      # a via's metals, each moved by the offset of the via's outline to the shape's
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set parts [lmap box [$via getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
      set dx [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap part $parts { lindex $part 1 }]]}]
      set dy [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap part $parts { lindex $part 2 }]]}]
      foreach part $parts {
        lassign $part layer x0 y0 x1 y1
        if {[$layer getType] ne "ROUTING"} continue
        add_shape $layer [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]] [$net getName]
      }
    } else {
      add_shape [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [$net getName]
    }
  }
}
# supply grid
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[[$part getTechLayer] getType] ne "ROUTING"} continue
          add_shape [$part getTechLayer] [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] [$net getName]
        }
      } else {
        add_shape [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName]
      }
    }
  }
}
# cells and macros: a master's pins and obstructions, counted over the whole instance outline
set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $master_layers $name]} {
    set layers {}
    foreach obs [$master getObstructions] { lappend layers [$obs getTechLayer] }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { foreach geometry [$mpin getGeometry] { lappend layers [$geometry getTechLayer] } }
    }
    dict set master_layers $name [lsort -unique [lmap layer $layers {
      expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" ? $layer : [continue]}
    }]]
  }
  set box [$inst getBBox]
  foreach layer [dict get $master_layers $name] {
    add_shape $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ""
  }
}

# pin shapes count as used
foreach pin $pins { foreach item [lindex $pin 4] { dict set used_layers [[lindex $item 0] getName] 1 } }

# the layers to cover: every routing layer from the lowest up to the highest that holds a shape; those above stay free
set covered {}
set top_level 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[dict exists $used_layers [$layer getName]]} { set top_level [expr {max($top_level, [$layer getRoutingLevel])}] }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} { lappend covered $layer }
}
puts "obstructed: [lmap layer $covered { $layer getName }]"

set obstructions {}
foreach layer $covered {
  set lname [$layer getName]
  set cuts [expr {[dict exists $cutouts $lname] ? [dict get $cutouts $lname] : {}}]
  set rects [subtract [list $die_box] [lmap cut $cuts { lindex $cut 0 }]]
  set pin_rects {}
  foreach pin $pins {
    foreach item [lindex $pin 4] { if {[[lindex $item 0] getName] eq $lname} { lappend pin_rects [lindex $item 1] } }
  }
  set refill {}
  if {[llength $cuts] && [dict exists $shapes $lname]} {
    foreach item [dict get $shapes $lname] {
      lassign $item rect owner
      foreach cut $cuts {
        lassign $cut window net
        if {$owner eq $net || ![overlaps $rect $window]} continue
        set own_windows [lmap other $cuts { expr {[lindex $other 1] eq $owner ? [lindex $other 0] : [continue]} }]
        lappend refill {*}[subtract [list [clip $rect $window]] [concat $own_windows $pin_rects]]
      }
    }
  }
  dict set obstructions $lname [lsort -unique [concat $rects $refill]]
  puts [format "%-10s %5d cut-outs, %5d obstruction rectangles, %4d of them shapes of other nets inside cut-outs" \
    $lname [llength $cuts] [llength [dict get $obstructions $lname]] [llength [lsort -unique $refill]]]
}

# the file
proc um {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  regsub {\.?0+$} $text {} text
  expr {$text eq "" || $text eq "-" ? "0" : $text}
}
proc rect_text {rect} { join [lmap value $rect { um $value }] " " }

set file [open $out.tmp w]
puts $file "# abstract of $design, written by flow/abstract_lef.tcl from $flow_dir/final/$design.odb"
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $file "MACRO $design"
puts $file "  CLASS BLOCK ;"
puts $file "  FOREIGN $design 0 0 ;"
puts $file "  ORIGIN [um [expr {-[$die xMin]}]] [um [expr {-[$die yMin]}]] ;"
puts $file "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $file "  SYMMETRY X Y ;"

# antenna figures of the pin's net inside the block: metal by layer, the gates it reaches and the drivers' diffusion
proc antenna_lines {net_name} {
  global block dbu
  set net [$block findNet $net_name]
  set lines {}
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    foreach item [$mterm getDiffArea] { set diff [expr {$diff + [lindex $item 0]}] }
    set model [$mterm getDefaultAntennaModel]
    if {$model ne "NULL"} { foreach item [$model getGateArea] { set gate [expr {$gate + [lindex $item 0]}] } }
  }
  set wire [$net getWire]
  set area {}
  if {$wire ne "NULL"} {
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      if {[$shape isVia]} continue
      set lname [[$shape getTechLayer] getName]
      set sum [expr {[dict exists $area $lname] ? [dict get $area $lname] : 0.0}]
      dict set area $lname [expr {$sum + double([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin]) / $dbu / $dbu}]
    }
  }
  dict for {layer value} $area { lappend lines [format "ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $value $layer] }
  if {$diff > 0} { lappend lines [format "ANTENNADIFFAREA %.4f ;" $diff] }
  if {$gate > 0} { lappend lines [format "ANTENNAGATEAREA %.4f ;" $gate] }
  return $lines
}

foreach pin [lsort -dictionary -index 0 $pins] {
  lassign $pin name net direction use boxes
  puts $file "  PIN $name"
  puts $file "    DIRECTION $direction ;"
  puts $file "    USE $use ;"
  if {$use in {SIGNAL CLOCK}} { foreach line [antenna_lines $net] { puts $file "    $line" } }
  foreach item $boxes {
    lassign $item layer rect
    puts $file "    PORT\n      LAYER [$layer getName] ;\n        RECT [rect_text $rect] ;\n    END"
  }
  puts $file "  END $name"
}
puts $file "  OBS"
foreach layer $covered {
  puts $file "    LAYER [$layer getName] ;"
  foreach rect [dict get $obstructions [$layer getName]] { puts $file "      RECT [rect_text $rect] ;" }
}
puts $file "  END"
puts $file "END $design\n\nEND LIBRARY"
close $file
file rename -force $out.tmp $out
puts "wrote $out: [llength $pins] pins, obstructions on [llength $covered] layers"
