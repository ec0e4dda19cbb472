# PORT BUFFERS
# Repair at global route can hang logic straight on an input port (sample_valid
# came out driving a gate of a sequencer copy), so every data input gets one
# buffer in front of its loads again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT"} {
    continue
  }
  set name [$bterm getName]
  if {$name in {clk_core clk_fabric}} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      continue
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  # Bus brackets in a new name would read as a bit of another bus in the netlist
  # and the parasitics, so they become underscores.
  set plain [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$plain"]
  set inner [odb::dbNet_create $block "port_buffer_net_$plain"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
  puts "port buffer: $name had [llength $loads] loads without a buffer"
}
puts "port buffers added: $added"
