# Scan swap as in release 1.0, then every clock gate takes scan_en as its test
# enable. Synthesis ties the test enable of the gates it infers low, which would
# stop their registers while the chains shift.
source [file join $::env(FLOW_DIR) scan_swap.tcl]

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set joined 0
foreach inst $gates {
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_enable} {
    set tie [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
      # only the tie cell is left on the net
      set cell [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $tie
    }
  }
}
puts "gate test enables: $joined of [llength $gates] clock gates joined to scan_en"
