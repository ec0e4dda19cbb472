proc clock_of {path property} {
  set clock [get_property $path $property]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

# Worst slack of the port paths, one line for each kind and pair of clocks
proc write_port_slacks {file_name} {
  set out [open $file_name w]
  foreach {kind side selection} [list \
      input_setup max [list -from [all_inputs -no_clocks]] \
      input_hold min [list -from [all_inputs -no_clocks]] \
      output_setup max [list -to [all_outputs]] \
      output_hold min [list -to [all_outputs]]] {
    set worst {}
    foreach path [find_timing_paths -path_delay $side {*}$selection -group_path_count 1] {
      set key "$kind [clock_of $path startpoint_clock] [clock_of $path endpoint_clock]"
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    dict for {key found} $worst {
      lassign $found slack from to
      puts $out [format "%s %.4f %s %s" $key $slack $from $to]
    }
  }
  close $out
}

# Recovery at the reset pins, timed as inputs of their own clock. The constraints
# bound each reset without a clock, which a model cannot hold: it turns the bound
# into a recovery check against the clock pin, so the tree's delay counts in it.
# This takes the bound and the hold exception off, so that both sides time the
# same clocked check. Call it last, as it changes the constraints.
proc write_reset_slacks {file_name resets} {
  set out [open $file_name a]
  foreach {port clock} $resets {
    unset_path_exceptions -from [get_ports $port]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  foreach {port clock} $resets {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    puts $out [format "reset_recovery %s %s %.4f %s %s" [clock_of $path startpoint_clock] [clock_of $path endpoint_clock] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}
