# A small gated design in rows, with parasitics estimated from the placement
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design gating_case

initialize_floorplan -die_area {0 0 100 100} -core_area {10 10 90 90} -site CoreSite
set x 10.0
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 10.08]
  $inst setPlacementStatus PLACED
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 2.0}]
}
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
write_db $::env(DB)
