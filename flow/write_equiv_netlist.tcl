# The scan outputs are taken off the netlist for the equivalence check, because
# the RTL ties them low and the layout drives them from the chains.
read_db $::env(DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(OUT)
