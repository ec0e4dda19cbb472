# Parasitics of the routed design at one corner
read_db $::env(DB)

# The antenna diodes are taken off before extraction, so that the parasitics name
# only instances of the logical netlist. Their wires stay and are extracted as before.
set block [ord::get_db_block]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "antenna diodes taken off: $diodes"

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUT)
