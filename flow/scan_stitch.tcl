source flow/common.tcl
load_stage place func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc new_cell {master name near} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops by clock domain
set domain {}
foreach clock $scan_domains {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[dict exists $domain $inst]} { error "[$inst getName] is clocked by both $scan_domains" }
    dict set domain $inst $clock
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops }
}
if {$flops != [dict size $domain]} { error "[expr {$flops - [dict size $domain]}] scan flops are on no clock of $scan_domains" }

# a synchronizer's first stage loads a raw reset or a constant 1, and no chain may end on it
proc first_stage {inst} {
  global async_inputs tie_high
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] in $async_inputs}] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {$master eq [lindex $tie_high 0]} { return 1 }
    if {![string match sg13g2_buf_* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# one serpentine over stripes of the core for each domain, the domains one after the other
set order {}
foreach clock $scan_domains {
  set stripes {}
  dict for {inst inst_clock} $domain {
    if {$inst_clock ne $clock} continue
    lassign [$inst getLocation] x y
    set stripe [expr {int($y / ($scan_stripe * $dbu))}]
    dict lappend stripes $stripe [list [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  foreach stripe [lsort -integer -decreasing [dict keys $stripes]] {
    foreach entry [lsort -integer -index 0 [dict get $stripes $stripe]] { lappend order [lindex $entry 1] }
  }
}

# A synchronizer's first stage must feed its second stage and nothing else, so it goes into
# the chain right ahead of the flop that its output loads, and its scan output lands there too.
# A flop that loads a constant 1 and feeds no flop's D pin stays where it is.
foreach inst $order {
  if {![first_stage $inst]} continue
  set second ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain [$iterm getInst]]} { set second [$iterm getInst] }
  }
  if {$second eq ""} continue
  set order [lsearch -all -inline -not -exact $order $inst]
  set order [linsert $order [lsearch -exact $order $second] $inst]
}

# equal shares, one flop more in the first chains; no chain ends on a first stage
set chains {}
set start 0
for {set i 0} {$i < $scan_chains} {incr i} {
  set length [expr {[llength $order] / $scan_chains + ($i < [llength $order] % $scan_chains)}]
  if {$i == $scan_chains - 1} { set length [expr {[llength $order] - $start}] }
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  if {$i < $scan_chains - 1 && [first_stage [lindex $chain end]]} { set chain [lrange $chain 0 end-1] }
  set start [expr {$start + [llength $chain]}]
  lappend chains $chain
}

set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]
set report [open $flow_dir/scan_stitch/chains.txt w]
set i 0
foreach chain $chains {
  set previous [port_net scan_in\[$i\]]
  set previous_inst ""
  set lockups 0
  foreach inst $chain {
    if {$previous_inst ne "" && [dict get $domain $previous_inst] ne [dict get $domain $inst]} {
      # lockup latch, open while the launching clock is low
      set latch [new_cell $lockup_cell scan_lockup_${i}_$lockups $previous_inst]
      set tie [new_cell [lindex $tie_high 0] scan_lockup_tie_${i}_$lockups $previous_inst]
      set tie_net [odb::dbNet_create $block scan_lockup_high_${i}_$lockups]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [net_of $latch Q]
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [net_of $inst Q]
    set previous_inst $inst
  }

  # scan_out is held low outside test mode
  set out_net [port_net scan_out\[$i\]]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$driver getMaster] getName]] && ![llength [lmap other [$driver getITerms] { expr {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL" ? 1 : [continue]} }]]} {
      odb::dbInst_destroy $driver
    }
  }
  set gate [new_cell $scan_out_gate scan_out_gate_$i $previous_inst]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net

  puts $report [format "chain %d length %d lockups %d first %s last %s" $i [llength $chain] $lockups \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr i
}
close $report

# inferred clock gates come with their test enable tied low
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set iterm [$inst findITerm SCE]
  set net [$iterm getNet]
  if {$net eq $scan_enable} continue
  $iterm disconnect
  $iterm connect $scan_enable
}

save_stage scan_stitch
