# Timing of a stage's database at both corners, with propagated clocks
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "[file dirname [info script]]/../constraints/func.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "spef"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -$::env(PARASITICS)
}

set out [open $::env(REPORT) w]
foreach clock {clk_core clk_fabric} {
  foreach {kind corner} {max slow min slow min fast} {
    set paths [find_timing_paths -path_group $clock -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group $clock -path_delay $kind -corner $corner]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    puts $out [format "%-10s %-5s %-4s worst %8s ns  failing %5d  total %9.3f ns" $clock [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack [llength $paths] $total]
  }
}

# Clock arrival at registers and SRAMs, slow corner
foreach clock {clk_core clk_fabric} {
  set times {}
  set macro_times {}
  set members {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set members [get_full_name $pin] 1
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {![string match */A_CLK [get_full_name $pin]]} {
      lappend times $arrival
    }
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%-10s registers %d: arrival %.3f to %.3f ns, mean %.3f" $clock [llength $times] [lindex $sorted 0] [lindex $sorted end] $mean]
  # SRAM clock pins
  if {$clock eq "clk_core"} {
    foreach pin [get_pins -hierarchical */A_CLK] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend macro_times [list [get_full_name $pin] $arrival]
      }
    }
  }
  # Registers on port paths
  set port_regs {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach pin [concat [get_fanout -from $port -endpoints_only -flat] [get_fanin -to $port -startpoints_only -flat]] {
      set cell [$pin instance]
      if {$cell eq "NULL" || $cell eq ""} continue
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
      foreach candidate $clock_pin {
        if {![dict exists $members [get_full_name $candidate]]} continue
        dict set port_regs [get_full_name $candidate] $candidate
      }
    }
  }
  set far 0
  set worst 0.0
  dict for {name pin} $port_regs {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set gap [expr {$arrival - $mean}]
    if {abs($gap) > abs($worst)} {
      set worst $gap
      set worst_pin $name
    }
    if {abs($gap) > 0.3} {
      incr far
    }
  }
  if {[dict size $port_regs]} {
    puts $out [format "  port registers %d: %d over 0.3 ns from this clock's mean, worst %+.3f at %s" [dict size $port_regs] $far $worst $worst_pin]
  }
  foreach item $macro_times {
    puts $out [format "  %-36s %.3f ns (%+.3f from the mean)" [lindex $item 0] [lindex $item 1] [expr {[lindex $item 1] - $mean}]]
  }
}
close $out
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(REPORT).setup
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(REPORT).hold
