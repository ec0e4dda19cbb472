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

# LEAF BUFFERS
# A leaf drives at most eight clock pins, mostly within a few rows. Where its
# pins span 120 um or less, the next smaller buffer drives them within the clock
# slew limit at about half the internal power, and the arrival at its registers
# moves by a few picoseconds.
set db [ord::get_db]
set smaller [dict create sg13g2_buf_4 [$db findMaster sg13g2_buf_2] sg13g2_buf_8 [$db findMaster sg13g2_buf_4] \
  sg13g2_buf_16 [$db findMaster sg13g2_buf_8]]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_leaf_* [$inst getName]] || ![dict exists $smaller $master]} {
    continue
  }
  set box [[[$inst findITerm X] getNet] getTermBBox]
  if {[$box dx] + [$box dy] <= 120 * [$block getDbUnitsPerMicron]} {
    $inst swapMaster [dict get $smaller $master]
    incr swapped
  }
}
puts "leaf buffers: $swapped made smaller"

detailed_placement
source [file join $::env(FLOW_DIR) post_cts.tcl]
