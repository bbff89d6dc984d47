source flow/common.tcl
load_stage floorplan func

# odb cannot swap to a master with more pins, so each flop is rebuilt under its own name
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master]] $name.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# every register must be a scan flop now
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match sg13g2_sdf* $name] || $name eq $clock_gate_cell} continue
  error "[$inst getName] ($name) has no scan twin"
}
puts "scan flops: $swapped"

save_stage scan_swap
