# CLOCK ROOTS
# The tree builder leaves each clock's root buffer where the rows beside the
# port were full, up to 170 um from the pin; the port's wire then delayed the
# whole tree by 0.12 ns. Each root buffer is moved beside its pin and legalized,
# before the timing repair of release 1.0's hook.
set block [ord::get_db_block]
foreach port {clk_core clk_fabric} {
  set net [$block findNet $port]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "clock roots: $port drives [llength $loads] pins, not one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $root setLocation [$box xMax] [$box yMin]
  puts "clock roots: [$root getName] moved beside $port"
}
detailed_placement
source [file join $::env(FLOW_DIR) post_cts.tcl]
