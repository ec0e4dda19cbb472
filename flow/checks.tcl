proc check_macros {{report ""}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name has orientation [$inst getOrient], only R0 and MX are allowed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the placement grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach fault $faults {
    puts "ERROR macro: $fault"
  }
  if {[llength $faults]} {
    error "check_macros: [llength $faults] faults"
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

proc check_supplies {{report ""}} {
  set block [ord::get_db_block]
  set faults 0
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 20} {
          puts "ERROR supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "check_supplies: $faults supply pins unconnected"
  }
  puts "check_supplies: $pins supply pins on supply nets"
}

proc check_constraints {report} {
  # Unconstrained endpoints, unclocked registers, loops and open inputs stop the
  # flow. An input without a delay passes only if a maximum delay bounds it.
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  set faults 0
  if {$text ne ""} {
    puts $text
    incr faults
  }
  check_setup -verbose -no_input_delay -no_output_delay > $report.ports
  set channel [open $report.ports]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    set port [string trim $line]
    if {$port eq "" || [string match "Warning:*" $port]} {
      continue
    }
    report_checks -from [get_ports $port] -format end > $report.path
    set channel [open $report.path]
    set path [read $channel]
    close $channel
    if {![string match "*group path delay*" $path]} {
      puts "ERROR constraints: port $port has no delay and no maximum delay"
      incr faults
    }
  }
  report_checks -unconstrained -format end -group_path_count 10 > $report.unconstrained
  if {$faults} {
    error "check_constraints: $faults faults, see $report"
  }
  puts "check_constraints: every endpoint and port constrained"
}

proc check_regions {{report ""}} {
  # Every member of a triplication region lies inside one of its bands
  set block [ord::get_db_block]
  set faults 0
  set members 0
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set box [$inst getBBox]
        set inside 0
        foreach band $boxes {
          if {[$box xMin] >= [$band xMin] && [$box xMax] <= [$band xMax] &&
              [$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          if {$faults < 20} {
            puts "ERROR region: [$inst getName] lies outside [$region getName]"
          }
          incr faults
        }
      }
    }
  }
  if {$faults} {
    error "check_regions: $faults cells outside their triplication region"
  }
  puts "check_regions: $members cells inside their triplication regions"
}
