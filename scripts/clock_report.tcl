# Clock insertion delay and skew of a routed design, one corner a session
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner $::env(CORNER)
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib _typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  puts "clock_report: unknown corner '$corner'"
  exit 1
}
lassign [dict get $libraries $corner] cell_library macro_suffix

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

if {[catch {
  set_thread_count 4

  # VIEWS
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_liberty $cell_library
  foreach macro $macros {
    read_liberty $sram/lib/$macro$macro_suffix
  }
  read_def $::env(DEF)

  # CONSTRAINTS AND PARASITICS
  # The derates of the constraints are taken off, so the figures are the tree's
  # own delays at this corner.
  read_sdc $::env(SDC)
  unset_timing_derate
  set_propagated_clock [all_clocks]
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # REGISTERS AND SRAMS
  set out [open $::env(REPORT) w]
  puts $out "Corner $corner, DEF $::env(DEF), parasitics $parasitics"
  puts $out "Latency is the propagated clock arrival (late, rising) at each clock pin, without derates."
  puts $out ""
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [get_pins "[$inst getName]/A_CLK"]
    }
  }
  # PORT REGISTERS
  # With PORT_REGISTERS (port patterns), the registers that those input ports
  # reach, or that reach those output ports, through logic alone
  set port_patterns [expr {[info exists ::env(PORT_REGISTERS)] ? $::env(PORT_REGISTERS) : ""}]
  set at_ports {}
  if {$port_patterns ne ""} {
    set inputs [get_ports -quiet -filter "direction == input" $port_patterns]
    set outputs [get_ports -quiet -filter "direction == output" $port_patterns]
    if {![llength $inputs] && ![llength $outputs]} {
      error "PORT_REGISTERS ($port_patterns) matches no port"
    }
    set ends {}
    if {[llength $inputs]} {
      set ends [get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
      set ends [concat $ends [get_fanin -to $outputs -startpoints_only -flat]]
    }
    foreach pin $ends {
      dict set at_ports [file dirname [string map {\\ ""} [get_full_name $pin]]] 1
    }
  }

  set failures 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    set port_times {}
    set missing 0
    foreach pin [all_registers -clock $name -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        incr missing
        continue
      }
      lappend times $arrival
      if {[dict exists $at_ports [file dirname [string map {\\ ""} [get_full_name $pin]]]]} {
        lappend port_times $arrival
      }
    }
    if {![llength $times]} {
      puts $out "$name: no registers with a clock arrival"
      puts "clock_report: $name has no registers with a clock arrival"
      incr failures
      continue
    }
    lassign [stats $times] low high mean
    puts $out [format "%-10s registers %5d  latency min %.3f  max %.3f  mean %.3f ns  spread %.3f ns" \
      $name [llength $times] $low $high $mean [expr {$high - $low}]]
    if {$port_patterns ne "" && [llength $port_times]} {
      lassign [stats $port_times] low high port_mean
      puts $out [format "%-10s port registers %5d  latency min %.3f  max %.3f  mean %.3f ns  spread %.3f ns" \
        $name [llength $port_times] $low $high $port_mean [expr {$high - $low}]]
    } elseif {$port_patterns ne ""} {
      puts $out "$name: no port registers"
      puts "clock_report: $name has no registers on the ports $port_patterns"
      incr failures
    }
    if {$missing} {
      puts $out "$name: $missing register clock pins without an arrival"
      puts "clock_report: $name has $missing register clock pins without an arrival"
      incr failures
    }

    set macro_times {}
    foreach pin $macro_pins {
      if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      lappend macro_times $arrival
      puts $out [format "%-10s   SRAM %-28s latency %.3f ns  (%+.3f from the register mean)" \
        $name [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
    if {[llength $macro_times]} {
      lassign [stats $macro_times] low high macro_mean
      puts $out [format "%-10s SRAMs     %5d  latency min %.3f  max %.3f  mean %.3f ns" \
        $name [llength $macro_times] $low $high $macro_mean]
    }
  }
  close $out

  # NAMED GROUPS
  # Registers named by CLOCK_GROUPS (LABEL=PATTERN ...), such as new registers
  # of a patch and their neighbours
  if {[info exists ::env(CLOCK_GROUPS)] && $::env(CLOCK_GROUPS) ne ""} {
    set out [open $::env(REPORT) a]
    puts $out ""
    foreach entry $::env(CLOCK_GROUPS) {
      lassign [split $entry =] label pattern
      set times {}
      foreach pin [all_registers -clock_pins] {
        if {[string match "$pattern/*" [string map {\\ ""} [get_full_name $pin]]]} {
          lappend times [get_property $pin arrival_max_rise]
        }
      }
      if {![llength $times]} {
        close $out
        puts "clock_report: group $label matches no register"
        exit 1
      }
      lassign [stats $times] low high group_mean
      puts $out [format "group %-16s registers %5d  latency min %.3f  max %.3f  mean %.3f ns" \
        $label [llength $times] $low $high $group_mean]
    }
    close $out
  }

  # SKEW BETWEEN LAUNCH AND CAPTURE
  set out [open $::env(REPORT) a]
  puts $out ""
  puts $out "Worst skew between a launching and a capturing register of one path:"
  close $out
  report_clock_skew -setup -digits 3 >> $::env(REPORT)
  report_clock_skew -hold -digits 3 >> $::env(REPORT)
  if {$failures} {
    puts "clock_report: $failures clocks could not be reported"
    exit 1
  }
} error]} {
  puts "clock_report: $error"
  exit 1
}
puts "clock_report: $corner corner written to $::env(REPORT)"
