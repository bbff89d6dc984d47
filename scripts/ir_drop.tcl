source scripts/activity_setup.tcl
foreach name {IR_DIR SUPPLY_VOLTS} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set out $::env(IR_DIR)
file mkdir $out

# the taps: every pin of each rail, on the strap layer at the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north [[$block getDieArea] yMax]
set taps [open $out/taps.txt.new w]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { error "no pin $net" }
  # a grid fed at other taps than planned is checked with TAPS_VDD or TAPS_VSS
  set planned [expr {[info exists ::env(TAPS_$net)] ? $::env(TAPS_$net) : $supply_taps}]
  set count 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $strap_layer || [$box yMax] != $north} { error "$net has a pin on $layer away from the north edge" }
      puts $taps [format "%s %.3f %.3f %.3f %.3f" $net [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      incr count
    }
  }
  if {$count != $planned} { error "$net has $count pins, $planned taps were planned" }
}
close $taps

# the macros draw what their accesses cost, which the timer's own figure undercounts
if {![info exists ::env(MACRO_POWER)]} { error "MACRO_POWER is not set" }
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set file [open $::env(MACRO_POWER)]
set powered {}
foreach line [split [read $file] \n] {
  if {[regexp {^macro (\S+) \S+ ([0-9.]+) mW} $line -> name milliwatts]} {
    set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}]
    lappend powered $name
  }
}
close $file
if {[lsort $powered] ne [lsort $macros]} { error "$::env(MACRO_POWER) gives power for [llength $powered] of [llength $macros] macros" }

# static drop with the block pins as the only sources
report_power -digits 6
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
file rename -force $out/taps.txt.new $out/taps.txt
