source flow/common.tcl
source flow/corners.tcl
source $::env(CONES)
set ::clock_tree_built 1
read_db $::env(START_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
set_mode func
read_constraints func
set scenes [dict create func {slow slow fast fast}]
set_propagated_clock [all_clocks]
add_mode bist
add_mode shift
set_mode func
source $rc_script
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch $flow_dir/route
set eco_clock_buffer sg13g2_buf_4
# a repeater at least every 500 um keeps each stage of a 2.5 mm net near 100 fF, well below the 300 fF limit
set eco_max_wire_length 500
# the new paths are repaired with 1 ns in hand against the placement's wires, because on routed wires with
# the sign-off's 12% more capacitance the weak copied cells lost 0.46 ns on the clear path in bist mode
set eco_setup_margin 1.0
file mkdir $patch
set report [open $patch/patch.txt w]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  return $loads
}

# the net and the copies that buffers made of it
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [loads_of [lindex $found $index]] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && $output ni $found} { lappend found $output }
    }
  }
  return $found
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] { lappend points [center [$iterm getInst]] }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# of the nets that carry one signal, the one with a pin nearest to a place and with fanout to spare
proc nearest_net {nets place} {
  set best ""
  set best_distance 0
  foreach spare {1 0} {
    foreach net $nets {
      if {$spare && [llength [loads_of $net]] >= 8} continue
      foreach point [net_points $net] {
        set far [distance $point $place]
        if {$best eq "" || $far < $best_distance} {
          set best $net
          set best_distance $far
        }
      }
    }
    if {$best ne ""} { return $best }
  }
  error "no net found among [llength $nets] copies"
}

proc iterm_of {path} {
  global block
  set pin [lindex [split $path /] end]
  set name [string range $path 0 end-[expr {[string length $pin] + 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the start layout" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$name has no pin $pin" }
  return $iterm
}

# start cells stay where they are, and repair may neither resize nor remove them
set start_cells {}
foreach inst [$block getInsts] { lappend start_cells [$inst getName] }
remove_fillers
global_route -start_incremental

# leaves: the nets of the start layout that the copied cells read
set leaf_nets {}
foreach leaf $eco_leaves {
  lassign $leaf name kind where
  set nets {}
  switch $kind {
    pin { set nets [list [[iterm_of $where] getNet]] }
    same { set nets [lmap path $where { [iterm_of $path] getNet }] }
    port { set nets [list [[$block findBTerm $where] getNet]] }
    default { error "leaf $name is of kind $kind" }
  }
  if {"NULL" in $nets} { error "leaf $name has an unconnected pin in the start layout" }
  set all {}
  foreach net $nets { foreach copy [copies $net] { if {$copy ni $all} { lappend all $copy } } }
  dict set leaf_nets $name $all
}

# new cells: the copied cones under new names, the added registers as scan flops under their own
set new_cells {}
set pins_of {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_qp_$name]
  if {$inst eq "NULL"} { error "eco_qp_$name could not be made" }
  dict set new_cells $name $inst
  dict set pins_of $name $pins
}
foreach entry $eco_added {
  lassign $entry name master pins
  if {[dict exists $scan_twin $master]} { set master [dict get $scan_twin $master] }
  # the layout keeps the brackets of register names escaped, as the netlist reader wrote them
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "$name could not be made" }
  dict set new_cells $name $inst
  dict set pins_of $name $pins
}

# nets driven by new cells
set driven {}
dict for {name pins} $pins_of {
  set master [[dict get $new_cells $name] getMaster]
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} { dict set driven $net $name }
  }
}
set targets {}
foreach entry $eco_connect {
  lassign $entry anchor pin net
  dict lappend targets $net [center [[iterm_of $anchor/$pin] getInst]]
}

# first places: a copied cell whose inputs all come from one place sits there and sends its result on,
# any other sits at the registers and gates that it feeds, so that few of the new nets run far
proc mean_point {points} {
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}
set places {}

# added registers and gates sit among the start cells of their own unit
set anchored {}
foreach entry $eco_added {
  set name [lindex $entry 0]
  set unit [string range $name 0 [string first . $name]]
  set points {}
  foreach start $start_cells { if {[string equal -length [string length $unit] $unit $start]} { lappend points [center [$block findInst $start]] } }
  if {![llength $points]} { error "no start cell in unit $unit of $name" }
  dict set places $name [mean_point $points]
  lappend anchored $name
}

# where each leaf's signal starts
set leaf_source {}
foreach leaf $eco_leaves {
  lassign $leaf name kind where
  set net [lindex [dict get $leaf_nets $name] 0]
  set driver [driver_of $net]
  if {$driver ne ""} {
    dict set leaf_source $name [center [$driver getInst]]
  } else {
    dict set leaf_source $name [lindex [net_points $net] 0]
  }
}
set readers {}
dict for {name pins} $pins_of {
  foreach {pin net} $pins { if {![dict exists $driven $net] || [dict get $driven $net] ne $name} { dict lappend readers $net $name } }
}
proc fanin {name} {
  global fanin_of pins_of driven leaf_source anchored places
  if {[dict exists $fanin_of $name]} { return [dict get $fanin_of $name] }
  set points {}
  foreach {pin net} [dict get $pins_of $name] {
    if {[dict exists $driven $net]} {
      set driver [dict get $driven $net]
      if {$driver eq $name} continue
      if {$driver in $anchored} { lappend points [dict get $places $driver] } else { lappend points {*}[fanin $driver] }
    } elseif {[dict exists $leaf_source $net]} {
      lappend points [dict get $leaf_source $net]
    }
  }
  dict set fanin_of $name [lsort -unique $points]
  return [dict get $fanin_of $name]
}
proc fanout {name} {
  global fanout_of pins_of driven targets readers anchored places
  if {[dict exists $fanout_of $name]} { return [dict get $fanout_of $name] }
  set points {}
  foreach {pin net} [dict get $pins_of $name] {
    if {![dict exists $driven $net] || [dict get $driven $net] ne $name} continue
    if {[dict exists $targets $net]} { lappend points {*}[dict get $targets $net] }
    if {![dict exists $readers $net]} continue
    foreach reader [dict get $readers $net] {
      if {$reader in $anchored} { lappend points [dict get $places $reader] } else { lappend points {*}[fanout $reader] }
    }
  }
  dict set fanout_of $name [lsort -unique $points]
  return [dict get $fanout_of $name]
}
set fanin_of {}
set fanout_of {}
set local [expr {200 * $dbu}]
dict for {name inst} $new_cells {
  if {$name in $anchored} continue
  set inputs [fanin $name]
  set outputs [fanout $name]
  set here [mean_point $inputs]
  set far [tcl::mathfunc::max 0 {*}[lmap point $inputs { distance $point $here }]]
  if {$far > $local && [llength $outputs]} { set here [mean_point $outputs] }
  dict set places $name $here
}
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $box / 2}] $y
  $inst setPlacementStatus PLACED
}

# connections of the new cells
set new_nets {}
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    set net_name [expr {[string match u_* $name] ? [string map {[ \\[ ] \\]} $name] : "eco_qp_$name"}]
    set net [odb::dbNet_create $block $net_name]
    if {$net eq "NULL"} { error "net $net_name could not be made" }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}
proc leaf_net {name place} {
  global leaf_nets
  if {![dict exists $leaf_nets $name]} { error "net $name is neither copied nor a leaf" }
  nearest_net [dict get $leaf_nets $name] $place
}
set touched {}
dict for {name pins} $pins_of {
  set inst [dict get $new_cells $name]
  set gate [string match sg13g2_slgcp* [[$inst getMaster] getName]]
  foreach {pin net} $pins {
    # the test enable of clock gates and scan flops joins scan_en below
    if {$gate && $pin eq "SCE"} continue
    if {[dict exists $driven $net]} {
      set target [new_net $net]
    } else {
      set target [leaf_net $net [center $inst]]
      dict set touched [$target getName] $target
    }
    [$inst findITerm $pin] connect $target
  }
}

# each new gate drives its flops through a clock buffer, as the tree builder leaves every gate of the release,
# since the gate alone gives their clock pins too slow an edge
set clock_buffers {}
dict for {name inst} $new_cells {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $eco_clock_buffer] clkbuf_eco_qp_[llength $clock_buffers]]
  set leaf [odb::dbNet_create $block clknet_eco_qp_[llength $clock_buffers]]
  foreach iterm [loads_of $gated] {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $leaf
  lassign [dict get $places $name] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend clock_buffers $buffer
}

# the test enable of the new gate and flops, from the nearest copy of scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_nets [copies $scan_enable]
dict for {name inst} $new_cells {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL"} continue
  set net [nearest_net $scan_nets [center $inst]]
  $iterm connect $net
  dict set touched [$net getName] $net
}

# changed pins of start registers and gates move to the new cones
set released {}
foreach entry $eco_connect {
  lassign $entry anchor pin net
  set iterm [iterm_of $anchor/$pin]
  set old [$iterm getNet]
  if {[dict exists $driven $net]} {
    set target [new_net $net]
  } else {
    set target [leaf_net $net [center [$iterm getInst]]]
    dict set touched [$target getName] $target
  }
  $iterm disconnect
  $iterm connect $target
  if {$old ne "NULL"} { lappend released $old }
  puts $report "connected $anchor/$pin"
}

# dead gates: cells whose outputs no longer reach anything, swept back through their inputs
set removed {}
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
    dict set touched [$net getName] $net
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|slgcp|lgcp|dllr)} [$master getName]]} {
      dict set touched [$net getName] $net
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [llength [loads_of [$iterm getNet]]]} { set busy 1 }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $released} { lappend released $input }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[dict exists $touched [$net getName]]} { dict unset touched [$net getName] }
  odb::dbNet_destroy $net
}
puts $report "removed [llength $removed] cells left without load: [lsort $removed]"
set swept [open $patch/swept.toml w]
puts $swept "  # cells left without load and swept"
foreach name [lsort $removed] { puts $swept "  \"$name\"," }
close $swept

# the new flops join the chain of the nearest core_clk scan flop, right behind it
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set up [$driver getInst]
    set input [expr {[string match sg13g2_slgcp* [[$up getMaster] getName]] ? "CLK" : "A"}]
    set net [[$up findITerm $input] getNet]
  }
  return ""
}
set flops [lsort [lmap name [dict keys $new_cells] { expr {[[[dict get $new_cells $name] getMaster] findMTerm SCD] ne "NULL" ? $name : [continue]} }]]
set here [center [dict get $new_cells [lindex $flops 0]]]
set nearest ""
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set far [distance [center $inst] $here]
  if {$nearest ne "" && $far >= $nearest_distance} continue
  if {[clock_port $inst] ne "core_clk"} continue
  set nearest $inst
  set nearest_distance $far
}
set next ""
foreach net [copies [[$nearest findITerm Q] getNet]] {
  foreach iterm [loads_of $net] {
    set mterm [[$iterm getMTerm] getName]
    set kind [[[$iterm getInst] getMaster] getName]
    if {$mterm eq "SCD" || ($mterm eq "D" && [string match $lockup_cell $kind]) || ($mterm eq "A" && [string match scan_out_gate_* [[$iterm getInst] getName]])} {
      set next $iterm
    }
  }
}
if {$next eq ""} { error "no scan successor of [$nearest getName] found" }
set previous [$next getNet]
$next disconnect
foreach name $flops {
  set inst [dict get $new_cells $name]
  [$inst findITerm SCD] connect $previous
  set previous [[$inst findITerm Q] getNet]
}
$next connect $previous
puts $report "flops [join $flops { }] stitched behind [$nearest getName], ahead of [[$next getInst] getName]/[[$next getMTerm] getName]"

# new ties and supplies
global_connect
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}

# only the new cells move into place
set locked {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# repeaters on the new long nets against the placement's wires, so that the repair on the routed wires has
# little left to do; every other net of the start layout is kept as it is
set kept {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  set new 0
  foreach iterm [$net getITerms] { if {![[$iterm getInst] isDoNotTouch]} { set new 1 } }
  if {$new} continue
  $net setDoNotTouch 1
  lappend kept $net
}
estimate_parasitics -placement
repair_design -max_wire_length $eco_max_wire_length -slew_margin $electrical_slew_margin -cap_margin $electrical_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
foreach net $kept { $net setDoNotTouch 0 }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# every net on a new cell, repeaters included, and every start net that gained or lost a pin, is routed again
set start_set {}
foreach name $start_cells { dict set start_set $name 1 }
foreach inst [$block getInsts] {
  if {[dict exists $start_set [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $start_set [$inst getName]] ? [continue] : 1} }]]
puts $report "cells added $added ([dict size $new_cells] copied or added, [llength $clock_buffers] clock buffers, the rest repeaters), cells removed [llength $removed], nets routed again [dict size $touched]"
close $report
global_route -end_incremental

detailed_route -output_drc $patch/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $patch/antennas.rpt

global_connect
check_supply_pins
save_stage route
