# the placed netlist without the scan outputs, which the reference lacks
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
}
write_verilog $::env(NETLIST)
