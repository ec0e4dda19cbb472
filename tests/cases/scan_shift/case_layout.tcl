read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_verilog $env(NETLIST)
link_design ranging_modem

initialize_floorplan -die_area {0 0 240 240} -core_area {20 20 220 220} -site CoreSite

# CELLS IN ROWS
# The placement is not legal. The chain order script only reports the positions.
set block [ord::get_db_block]
set x 20.0
set y 20.0
foreach inst [$block getInsts] {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {$x + $width > 220.0} {
    set x 20.0
    set y [expr {$y + 3.78}]
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set x [expr {$x + $width}]
}

write_def $env(DEF)
