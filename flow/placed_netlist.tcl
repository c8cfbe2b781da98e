# placed design as Verilog, in full and without the scan outputs for the comparison with the RTL,
# whose scan outputs are constant until the chains are stitched

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FULL)

# scan outputs off
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT_PORT)\\\[*\\\]" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 980 "no port $::env(SCAN_OUT_PORT) in the placed design"
}
write_verilog $::env(NETLIST_COMPARED)
utl::info FLW 981 "$removed bits of $::env(SCAN_OUT_PORT) left out of $::env(NETLIST_COMPARED)"
