# Routed netlists of the final database: the logical one without the physical-only
# cells, and the physical one with every cell and the supply connections
read_db $::env(DB)

set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical_cells [$master getName]
    }
  }
}
puts "physical-only cells: $physical_cells"

write_verilog -remove_cells $physical_cells $::env(LOGICAL)
write_verilog -include_pwr_gnd $::env(PHYSICAL)
