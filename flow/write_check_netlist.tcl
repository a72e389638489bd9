# Placed netlist for the equivalence check

source flow/libraries.tcl
read_db $::env(RESULTS)/3_place.odb

# Take the scan outputs off, as the reference has them removed
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(CHECK_NETLIST)
