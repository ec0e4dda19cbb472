# Constraints of one mode as written from the final database, and the ends of the
# paths between each pair of clocks
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DB)
read_sdc $::env(MODE_SDC)

# The routed block's clocks come through its own tree
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)

# CROSSING ENDS
set ends [open $::env(ENDS) w]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {[get_name $launch] eq [get_name $capture]} continue
    set paths [find_timing_paths -path_delay max -from $launch -to $capture \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      puts $ends "[get_name $launch] [get_name $capture] [get_full_name [get_property $path endpoint]]"
    }
  }
}
close $ends
