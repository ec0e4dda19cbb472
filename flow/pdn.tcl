# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and vertical straps on TopMetal1, which are the block's supply
# pins. Metal5 carries straps only over the SRAMs, so that the logic keeps it for
# signals, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {4.0 4.0} -spacings {2.0 2.0} -core_offsets {4.0 4.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Three pairs of Metal5 straps cross
# each macro, one pair within every supply pin's span in either orientation, and
# leave most Metal5 tracks over the macro free.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 3.0 -pitch 40.0 -offset 12.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
