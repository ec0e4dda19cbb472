# Worst setup and hold paths that leave each synchronizer through which one
# clock domain sees the other's reset, at one corner of a routed block.
set ::clock_tree_built 1
set script_dir [file dirname [info script]]

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Synchronizer output registers, by their instance name before the flop suffix.
# A release can name more in RESET_PATH_OUTPUTS. A name ending in :rise is timed
# from its rising edge alone, for a register that is set on a clock edge and
# falls only through its own clear, when the reset clears what it reaches too.
set outputs {u_link.u_fabric_up_sync.q u_link.u_core_up_seen_sync.q}
if {[info exists ::env(RESET_PATH_OUTPUTS)] && $::env(RESET_PATH_OUTPUTS) ne ""} {
  set outputs $::env(RESET_PATH_OUTPUTS)
}

if {[catch {
  source $script_dir/views_load.tcl

  # The synchronizers' outputs also reach registers through the clear pins of
  # the FIFO controls and the link_out register, and on to their loads. STA
  # leaves the clear arcs untimed by default, so they are enabled here.
  set sta_preset_clear_arcs_enabled 1
  set block [ord::get_db_block]
  set lines {}
  set failing 0
  foreach entry $outputs {
    set name [lindex [split $entry :] 0]
    set from_args [expr {[string match *:rise $entry] ? "-rise_from" : "-from"}]
    set found {}
    foreach inst [$block getInsts] {
      if {[string match "$name\$*" [$inst getName]] || [$inst getName] eq $name} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "reset_paths: [llength $found] registers named $name"
    }
    set register [[lindex $found 0] getName]
    set pin [get_pins -quiet "[string map {\\ \\\\} $register]/Q"]
    if {$pin eq ""} {
      error "reset_paths: no Q pin on $register"
    }
    set clock [get_name [lindex [get_property [get_pins "[string map {\\ \\\\} $register]/CLK"] clocks] 0]]
    set line [format "%-35s %-10s" $entry $clock]
    foreach {delay label} {max setup min hold} {
      set ends [find_timing_paths $from_args $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        error "reset_paths: no $label path from $register"
      }
      set worst [lindex $ends 0]
      foreach path_end $ends {
        if {[$path_end slack] < [$worst slack]} {
          set worst $path_end
        }
      }
      if {[$worst slack] < 0} {
        incr failing
      }
      append line [format " %s %7s ns to %s" $label [ns [$worst slack]] [get_full_name [$worst pin]]]
    }
    lappend lines $line
  }
  set report [open $::env(REPORT) w]
  puts $report "Paths from the far-reset synchronizers of $::env(DB), $::env(CORNER) corner, [file tail $::env(SDC)]"
  puts $report ""
  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report
  if {$failing} {
    puts "reset_paths: FAIL, $failing paths with negative slack"
    exit 1
  }
  puts "reset_paths: [llength $lines] synchronizers, every path met"
} message]} {
  puts $message
  exit 1
}
