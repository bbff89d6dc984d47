source flow/settings.tcl
source flow/spare_cells.tcl
source scripts/spare_classes.tcl
set def $::env(CHECK_DEF)
if {![file exists $def]} { error "no placed design at $def" }

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set failures 0

proc result {name ok text} {
  puts [format "%-4s %-12s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}

proc um {value} { expr {double($value) / $::dbu} }

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) - max($ax0, $bx0) > 0.001 && min($ay1, $by1) - max($ay0, $by0) > 0.001}
}

# macros by wrapper, found as the floorplan finds them
set macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach wrapper [dict keys $macro_master] {
    if {[regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} { dict lappend macro $wrapper $inst }
  }
}
set missing {}
foreach wrapper [dict keys $macro_master] {
  if {![dict exists $macro $wrapper] || [llength [dict get $macro $wrapper]] != 1} { lappend missing $wrapper }
}
result macros [expr {![llength $missing]}] "[dict size $macro_master] wrappers, missing or doubled: [llength $missing] $missing"
if {[llength $missing]} { error "the macros are not all there, so nothing else is checked" }
dict for {wrapper insts} $macro { dict set macro $wrapper [box_um [[lindex $insts 0] getBBox]] }
set macro_inst {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_inst $inst }
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set used [expr {($cell_area + $macro_area) / ($width * $height)}]
result utilization [expr {$used >= $utilization - 0.01 && $used <= $utilization + 0.06}] \
  [format "%.1f%% of a core of %.0f x %.0f um, sized for %.0f%% before repair" [expr {100 * $used}] $width $height [expr {100 * $utilization}]]
result outline [expr {abs($width / $height - $aspect_ratio) < 0.02}] [format "width over height %.3f" [expr {$width / $height}]]

# orientation, and signal pins towards open core
foreach {row spec} $macro_rows {
  foreach wrapper [dict get $spec macros] {
    set inst [lindex [lmap candidate $macro_inst { expr {[regexp "(^|\[./\])$wrapper\[./\]" [$candidate getName]] ? $candidate : [continue]} }] 0]
    set orient [$inst getOrient]
    set flipped [expr {$orient in {MX R180}}]
    set master_height [um [[$inst getMaster] getHeight]]
    set ys {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
          lappend ys [expr {$flipped ? $master_height - $y : $y}]
        }
      }
    }
    lassign [dict get $macro $wrapper] x0 y0 x1 y1
    set side [expr {[tcl::mathfunc::max {*}$ys] < $master_height / 2 ? "south" : "north"}]
    set probe [expr {$side eq "south" ? [list $x0 [expr {$y0 - 20}] $x1 $y0] : [list $x0 $y1 $x1 [expr {$y1 + 20}]]}]
    set blocked [expr {[lindex $probe 1] < 0 || [lindex $probe 3] > $height}]
    dict for {other box} $macro {
      if {$other ne $wrapper && [overlap $probe $box]} { set blocked 1 }
    }
    result orientation [expr {$orient eq [dict get $spec orient] && !$blocked}] \
      "$wrapper in row $row is $orient, pins face $side[expr {$blocked ? " into a macro or the edge" : ""}]"
  }
}

# channels of each row, with soft blockages in them
set soft {}
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [box_um [$blockage getBBox]] } else { lappend hard [box_um [$blockage getBBox]] }
}
foreach {row spec} $macro_rows {
  set wrappers [dict get $spec macros]
  foreach west [lrange $wrappers 0 end-1] east [lrange $wrappers 1 end] {
    set left [dict get $macro $west]
    set right [dict get $macro $east]
    set gap [expr {[lindex $right 0] - [lindex $left 2]}]
    set channel [list [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 3])}]]
    set covered [llength [lmap box $soft { expr {[overlap $box $channel] ? 1 : [continue]} }]]
    result channel [expr {abs($gap - $macro_channel) < 0.01 && $covered}] \
      [format "%.2f um between %s and %s, %d soft blockages" $gap $west $east $covered]
  }
}

# macros of back-to-back rows keep their gap, and rows keep the halo beside each macro
set close {}
dict for {upper above} $macro {
  dict for {lower below} $macro {
    lassign $above ux0 uy0 ux1 uy1
    lassign $below lx0 ly0 lx1 ly1
    if {min($ux1, $lx1) > max($ux0, $lx0) && $uy0 >= $ly1 && $uy0 - $ly1 < $macro_row_gap - 0.001} { lappend close "$upper/$lower" }
  }
}
result row-gap [expr {![llength $close]}] "[llength $close] macro pairs less than $macro_row_gap um apart [lrange $close 0 1]"
set crowded {}
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  dict for {wrapper area} $macro {
    lassign $area x0 y0 x1 y1
    if {[overlap $row_box [list [expr {$x0 - $row_halo}] $y0 [expr {$x1 + $row_halo}] $y1]]} { lappend crowded "[$row getName] $wrapper" }
  }
}
result row-halo [expr {![llength $crowded]}] "[llength $crowded] rows within $row_halo um of a macro's side [lrange $crowded 0 1]"

# no cell on a macro or in a hard blockage
set keep_out [concat $hard [dict values $macro]]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_um [$inst getBBox]]
  foreach area $keep_out {
    if {[overlap $box $area]} { lappend intruders [$inst getName]; break }
  }
}
result keep-out [expr {![llength $intruders] && [llength $hard]}] \
  "[llength $intruders] cells on macros or in [llength $hard] hard blockages [lrange $intruders 0 3]"

# signal pins by side, clear of macros, on the signal layers
proc side_of {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 < 0.01} { return west }
  if {$x1 > $::width - 0.01} { return east }
  if {$y0 < 0.01} { return south }
  if {$y1 > $::height - 0.01} { return north }
  return inside
}
set routing [lmap layer [$tech getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
lassign [split $signal_layers -] low_layer high_layer
set allowed [lrange $routing [lsearch $routing $low_layer] [lsearch $routing $high_layer]]
set wrong {}
set over {}
set off_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want south
  dict for {side patterns} $pin_groups {
    foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set pin_box [box_um $box]
      if {[side_of $pin_box] ne $want} { lappend wrong "$name [side_of $pin_box]" }
      if {[[$box getTechLayer] getName] ni $allowed} { lappend off_layer "$name [[$box getTechLayer] getName]" }
      lassign $pin_box x0 y0 x1 y1
      set reach [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]]
      dict for {wrapper area} $macro {
        if {[overlap $reach $area]} { lappend over "$name $wrapper" }
      }
    }
  }
}
result pin-sides [expr {![llength $wrong]}] "[llength $wrong] pins off their side [lrange $wrong 0 3]"
result pin-macros [expr {![llength $over]}] "[llength $over] pins in front of a macro [lrange $over 0 3]"
result pin-layers [expr {![llength $off_layer]}] "[llength $off_layer] pins off $signal_layers [lrange $off_layer 0 3]"

# pins where the outline's table puts them
proc table_rows {path} {
  if {![file exists $path]} { error "no pin table at $path" }
  set file [open $path]
  set rows [lmap line [split [read $file] \n] { expr {[string match #* $line] || [string trim $line] eq "" ? [continue] : [split $line \t]} }]
  close $file
  foreach row $rows {
    if {[llength $row] < 6 || ![string is double -strict [lindex $row 2]] || ![string is double -strict [lindex $row 3]]} {
      error "$path: unreadable row '[join $row { }]'"
    }
  }
  return $rows
}

set moved {}
set rows 0
foreach row [table_rows $pin_check_table] {
  lassign $row port layer pin_x pin_y pin_width pin_height
  incr rows
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { lappend moved "$port missing"; continue }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  if {[[$box getTechLayer] getName] ne $layer || abs(($x0 + $x1) / 2 - $pin_x) > 0.001 || abs(($y0 + $y1) / 2 - $pin_y) > 0.001 ||
      abs($x1 - $x0 - $pin_width) > 0.001 || abs($y1 - $y0 - $pin_height) > 0.001} {
    lappend moved [format "%s at %.3f %.3f on %s" $port [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [[$box getTechLayer] getName]]
  }
}
result pin-table [expr {$rows > 0 && ![llength $moved]}] "[llength $moved] of $rows pins off $pin_check_table [lrange $moved 0 2]"

# sides and order along each edge of the table that the pin stage followed
# the table's sides are read from its own pins' extent, since it holds no die; the clock pins are left out of
# the order because the pin stage puts them at the channel mouth, where clock-pin holds them
if {$pin_order_table ne ""} {
  set order_rows [table_rows $pin_order_table]
  set extent {1e9 1e9 -1e9 -1e9}
  foreach row $order_rows {
    lassign $row port layer pin_x pin_y pin_width pin_height
    lassign $extent left bottom right top
    set extent [list [expr {min($left, $pin_x - $pin_width / 2)}] [expr {min($bottom, $pin_y - $pin_height / 2)}] \
      [expr {max($right, $pin_x + $pin_width / 2)}] [expr {max($top, $pin_y + $pin_height / 2)}]]
  }
  lassign $extent left bottom right top
  set listed {}
  set astray {}
  foreach row $order_rows {
    lassign $row port layer pin_x pin_y pin_width pin_height
    set gaps [list west [expr {$pin_x - $pin_width / 2 - $left}] east [expr {$right - $pin_x - $pin_width / 2}] \
      south [expr {$pin_y - $pin_height / 2 - $bottom}] north [expr {$top - $pin_y - $pin_height / 2}]]
    set side inside
    foreach {name gap} $gaps {
      if {$gap < 0.01} { set side $name; break }
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { lappend astray "$port missing"; continue }
    set placed_side [side_of [box_um [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]]
    if {$placed_side ne $side} { lappend astray "$port $placed_side, table $side"; continue }
    if {$port in $clock_ports} continue
    set along [expr {$side in {west east} ? $pin_y : $pin_x}]
    dict lappend listed $side [list $along $port]
  }
  set out_of_order {}
  set ordered 0
  dict for {side entries} $listed {
    set wanted [lmap entry [lsort -real -index 0 $entries] { lindex $entry 1 }]
    set index [expr {$side in {west east} ? 1 : 0}]
    set places [lmap port $wanted {
      lassign [box_um [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
      list [expr {$index ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}] $port
    }]
    set found [lmap entry [lsort -real -index 0 $places] { lindex $entry 1 }]
    foreach want $wanted got $found {
      if {$want ne $got} { lappend out_of_order "$side edge has $got where the table has $want"; break }
    }
    incr ordered [llength $wanted]
  }
  result pin-order [expr {$ordered > 0 && ![llength $astray] && ![llength $out_of_order]}] \
    "[llength $astray] of [llength $order_rows] pins off the side of $pin_order_table, [llength $out_of_order] of [dict size $listed] edges out of its order ($ordered pins) [lrange [concat $astray $out_of_order] 0 2]"
}

lassign $clock_channel west_macro east_macro
set mouth [list [lindex [dict get $macro $west_macro] 2] [lindex [dict get $macro $east_macro] 0]]
foreach port $clock_ports {
  lassign [box_um [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
  result clock-pin [expr {$x0 >= [lindex $mouth 0] && $x1 <= [lindex $mouth 1] && $y0 < 0.01}] \
    [format "%s at x %.2f, channel mouth from %.2f to %.2f" $port $x0 {*}$mouth]
}

# supply taps on the north edge only
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set taps 0
  set elsewhere 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $strap_layer && [side_of [box_um $box]] eq "north"} { incr taps } else { incr elsewhere }
      }
    }
  }
  result supply-pins [expr {$taps == $supply_taps && !$elsewhere}] "$name has $taps $strap_layer taps on the north edge and $elsewhere other pins"
}

# straps clear of the macros' west and east sides inside the core
# a strap is measured only against the sides that it runs beside, which matters for the short ones over the macros
set core [box_um [$block getCoreArea]]
set sides {}
dict for {wrapper area} $macro {
  lassign $area x0 y0 x1 y1
  foreach {name x} [list west $x0 east $x1] {
    if {$x - [lindex $core 0] > 0.5 && [lindex $core 2] - $x > 0.5} { lappend sides [list $wrapper $name $x $y0 $y1] }
  }
}
set straps 0
set nearest 1e9
set nearest_side ""
set close_straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} continue
      incr straps
      lassign [box_um $wire] x0 y0 x1 y1
      foreach side $sides {
        lassign $side wrapper edge x side_y0 side_y1
        if {min($y1, $side_y1) - max($y0, $side_y0) <= 0} continue
        set gap [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
        if {$gap < $nearest} {
          set nearest $gap
          set nearest_side [format "%s %s side at x %.2f" $wrapper $edge $x]
        }
        if {$gap < $strap_side_clearance - 0.001} { lappend close_straps [format "%s %.2f-%.2f on %s %s side at %.2f" $name $x0 $x1 $wrapper $edge $x] }
      }
    }
  }
}
result strap-sides [expr {$straps > 0 && [llength $sides] > 0 && ![llength $close_straps]}] \
  [format "%d %s straps, %d macro sides inside the core, nearest %.2f um (%s), %d closer than %.1f um %s" \
    $straps $strap_layer [llength $sides] $nearest $nearest_side [llength $close_straps] $strap_side_clearance [lrange $close_straps 0 1]]

# nothing on TopMetal2, and no signal wire above the signal layers
set stray 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr stray }
    }
  }
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni [concat Metal1 $allowed]} { incr stray }
  }
}
result layers [expr {!$stray && $high_layer eq "Metal5"}] "signals on $signal_layers, $stray shapes on TopMetal2 or above $high_layer"

# scan chains, traced from each scan_in through buffers to the scan data pins
# repair may put buffers or inverter pairs into a chain, so loads are searched through both
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$out ne "NULL"} { lappend nets [list $out [expr {$inverted ^ ($kind eq "inv")}]] }
      } elseif {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ($master eq $::lockup_cell && $pin eq "D") || [dict exists $::out_gates $inst]} {
        lappend found [list $iterm $inverted]
      }
    }
  }
  return $found
}

proc port_behind {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm A] getNet] }
    }
  }
  return ""
}

proc clock_root {inst} {
  set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set input NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach name {CLK A} {
        if {[set input [[$iterm getInst] findITerm $name]] ne "NULL"} break
      }
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# the gates that drive scan_out, through buffers
set out_gates {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set bterm [$block findBTerm scan_out\[$i\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {$master eq $scan_out_gate} { dict set out_gates $driver $i; break }
    if {![string match sg13g2_buf_* $master]} break
    set net [[$driver findITerm A] getNet]
  }
}

# spare flops stand off the chains, and used spares are on them
lassign [spare_classes] spares used refused
foreach name [lsort $used] { puts "used spare $name counted as functional" }
set left_out [concat $spares [dict keys $refused]]
result spare-flops [expr {![dict size $refused]}] \
  "[llength $spares] spare flops left out of the chains, [llength $used] used spares counted, [dict size $refused] refused [join [lrange [dict values $refused] 0 2] ", "]"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$inst getName] ni $left_out} { incr scan_flops }
}
set lengths {}
set chained 0
set faults {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set bterm [$block findBTerm scan_in\[$i\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set previous ""
  set latched 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $i forks or stops after $length flops at [$net getName] ([join [lmap load $loads { string cat [[[lindex $load 0] getInst] getName] / [[[lindex $load 0] getMTerm] getName] }] ", "])"
      break
    }
    lassign [lindex $loads 0] iterm inverted
    if {$inverted} { lappend faults "chain $i is inverted at [[$iterm getInst] getName]" }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $scan_out_gate} {
      set other [[$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
      set ended [expr {[dict exists $out_gates $inst] && [dict get $out_gates $inst] == $i && [port_behind $other] eq "test_mode"}]
      break
    }
    if {$master eq $lockup_cell} {
      set latched 1
    } else {
      if {$previous ne "" && [clock_root $previous] ne [clock_root $inst] && !$latched} {
        lappend faults "chain $i changes clock at [$inst getName] with no lockup latch"
      }
      set previous $inst
      set latched 0
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} { lappend faults "chain $i does not reach scan_out\[$i\] through a gate on test_mode" }
  lappend lengths $length
  incr chained $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result scan-chains [expr {![llength $faults] && $chained == $scan_flops}] \
  "[llength $lengths] chains hold $chained of $scan_flops scan flops [lrange $faults 0 2]"
result scan-balance [expr {$longest > 0 && ($longest - $shortest) <= 0.01 * $longest}] "lengths $lengths"

# every functional flop near a complete spare group, by the limit of its region
set regions [spare_region_boxes]
# a group made of used spares alone, such as a functional flop given a spare's name, has nothing left to spare
set spare_left {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\[a-z\]\[0-9\]+)_" [$inst getName] -> group] && [$inst getName] ni $used} { dict set spare_left $group 1 }
}
set groups [dict filter [spare_groups] script {group spec} { dict exists $spare_left $group }]
set centers {}
dict for {group spec} $groups {
  if {[dict get $spec complete]} { lappend centers [list [dict get $spec x] [dict get $spec y]] }
}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$master getName] eq $clock_gate_cell || [$inst getName] in $left_out} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set near 1e12
  foreach center $centers { set near [expr {min($near, abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]))}] }
  dict lappend flops [spare_region_of $x $y $regions] [list $near [$inst getName]]
}
result spare-groups [expr {[llength $centers] > 0 && [llength $centers] == [dict size $groups]}] \
  "[llength $centers] complete spare groups of [dict size $groups]"
foreach region [concat [dict keys $spare_regions] other] {
  set limit [spare_limit $region]
  set distances [expr {[dict exists $flops $region] ? [lsort -real -index 0 [dict get $flops $region]] : {}}]
  set beyond [lmap entry $distances { expr {[lindex $entry 0] > $limit ? [lindex $entry 1] : [continue]} }]
  set worst [expr {[llength $distances] ? [lindex $distances end 0] : 0.0}]
  result spare-reach [expr {![llength $beyond]}] [format "%-15s %5d flops, farthest %.1f um from a complete group, limit %.0f um, %d beyond %s" \
    $region [llength $distances] $worst $limit [llength $beyond] [lrange $beyond 0 1]]
}

puts "[expr {$failures ? "FAIL" : "pass"}] floorplan and scan: $failures failures"
if {$failures} { exit 1 }
