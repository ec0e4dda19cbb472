# Placed timing at the slow corner, with ideal clocks
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc [file dirname [info script]]/../constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc unit_of {name} {
  return [lindex [split $name "./"] 0]
}

# PATHS BY GROUP
set report $::env(REPORT)
set out [open $report w]
foreach group {clk_core clk_fabric} {
  report_checks -path_delay max -path_group $group -group_path_count 1000 -endpoint_path_count 1 \
    -format full -fields {slew cap fanout} -digits 3 > $report.$group
  set rows {}
  foreach block [lrange [split [string map {"Startpoint:" "\x01"} [read_text $report.$group]] "\x01"] 1 end] {
    if {![regexp {^\s*(\S+)} $block -> start]} continue
    if {![regexp {Endpoint:\s*(\S+)} $block -> end]} continue
    if {![regexp {(-?[0-9.]+)\s+slack} $block -> slack]} continue
    lappend rows [list $slack [unit_of $start] [unit_of $end] $start $end]
  }
  set failing [lsearch -all -inline -regexp $rows {^-}]
  set total 0.0
  foreach row $failing {
    set total [expr {$total + [lindex $row 0]}]
  }
  puts $out "$group: worst [lindex [lindex [lsort -real -index 0 $rows] 0] 0] ns, [llength $failing] failing endpoints\
    in the first [llength $rows], their sum [format %.2f $total] ns"

  # Worst slack and count for each pair of units
  set pairs {}
  foreach row $failing {
    lassign $row slack from to
    set key "$from -> $to"
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list $slack 0 [lindex $row 3] [lindex $row 4]]
    }
    dict set pairs $key [lreplace [dict get $pairs $key] 1 1 [expr {[lindex [dict get $pairs $key] 1] + 1}]]
  }
  set table {}
  dict for {key value} $pairs {
    lappend table [concat [list $key] $value]
  }
  foreach row [lsort -real -index 1 $table] {
    lassign $row key slack count start end
    puts $out [format "  %-28s %8s ns %5d endpoints, e.g. %s -> %s" $key $slack $count $start $end]
  }
}
report_tns > $report.tns
puts $out "total negative slack: [string trim [read_text $report.tns]]"
close $out
