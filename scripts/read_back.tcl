# A hand-off netlist read by the timer, with its parasitics or one mode's constraints
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design ranging_modem

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  report_parasitic_annotation -report_unannotated
}

# CONSTRAINTS
# The clocks are propagated as the routed block has them, so that the mode's own
# constraints and the written file are timed alike.
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  puts "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}

# SLACK OF EVERY ENDPOINT
if {[info exists ::env(SLACKS)] && $::env(SLACKS) ne ""} {
  set out [open $::env(SLACKS) w]
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      puts $out [format "%s %s %.4f" $delay [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
    puts "$delay: [llength $paths] endpoints"
  }
  close $out
}
