# Clock gate enables of a routed block in one mode at one corner: the setup and
# hold check at the GATE pin of every sg13g2_slgcp_1, each gate timed against
# the clock at its own CLK pin. The port delays refer to the mean clock arrival,
# as in sign-off, so the tree is declared built before the constraints are read.
set ::clock_tree_built 1
set script_dir [file dirname [info script]]

proc timed {slack} {
  return [expr {$slack ne "" && [string is double -strict $slack] && abs($slack) < 1e20}]
}

if {[catch {
  source $script_dir/views_load.tcl

  # GATE PINS
  set gates {}
  foreach pin [get_pins -hierarchical */GATE] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      lappend gates $pin
    }
  }
  if {![llength $gates]} {
    error "no sg13g2_slgcp_1 in $::env(DB)"
  }

  # WORST CHECKS
  set untimed 0
  set worst [dict create setup {INF ""} hold {INF ""}]
  set negative [dict create setup 0 hold 0]
  foreach pin $gates {
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![timed $slack]} {
        if {$check eq "setup"} {
          incr untimed
        }
        continue
      }
      if {$slack < 0} {
        dict incr negative $check
      }
      lassign [dict get $worst $check] least
      if {$least eq "INF" || $slack < $least} {
        dict set worst $check [list $slack $pin]
      }
    }
  }

  set label "$::env(MODE) $::env(CORNER)"
  set out [open $::env(REPORT) w]
  puts $out "Mode $::env(MODE), corner $::env(CORNER), parasitics $::env(SPEF)"
  puts $out "[llength $gates] clock gates, [expr {[llength $gates] - $untimed}] with a timed enable"
  set failed 0
  foreach check {setup hold} {
    lassign [dict get $worst $check] slack pin
    if {$pin eq ""} {
      puts $out "$check: no gate enable is timed"
      incr failed
      continue
    }
    puts $out [format "%-5s worst %7.3f ns at %s, %d gates below zero" $check $slack [get_full_name $pin] \
      [dict get $negative $check]]
    if {$slack < 0} {
      incr failed
    }
  }
  if {$untimed} {
    puts $out "$untimed gate enables have no setup check"
  }
  close $out

  # WORST PATHS
  file delete -force $::env(REPORT).paths
  foreach {check kind} {setup max hold min} {
    lassign [dict get $worst $check] slack pin
    if {$pin ne ""} {
      report_checks -to $pin -path_delay $kind -format full_clock_expanded -fields {slew cap} -digits 3 \
        >> $::env(REPORT).paths
    }
  }
} error]} {
  puts "gating_checks: $error"
  exit 1
}

if {$failed} {
  puts "gating_checks: $label FAIL"
  exit 1
}
puts "gating_checks: $label written to $::env(REPORT)"
