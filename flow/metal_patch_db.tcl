# The patch's connections on the routed release 1.2 database, without routing,
# for the equivalence check of the patch netlist
read_db $::env(DB)
source $::env(FLOW_DIR)/metal_edits.tcl
source $::env(PATCH_DATA)
write_db $::env(OUT)
