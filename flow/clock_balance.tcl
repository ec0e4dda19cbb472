# LEAF BALANCE
# The tree builder balances the core clock's registers to within about 0.14 ns,
# and the routed tree spreads them by about 0.25 ns. The spread comes from a few
# leaf nets at each end: banks behind a copy's gate, which takes the place of a
# buffer level, arrive early, and registers two gates deep or under a long branch
# arrive late. With the extraction of the routed design, the latest leaves get a
# larger driver where that makes them earlier, and each leaf still earlier than
# the latest arrival less BALANCE_SPAN gets a buffer ahead of its registers.
# Sourced by the ECO stage in its first round, with incremental routing open.

set balance_span [expr {[info exists ::env(BALANCE_SPAN)] ? $::env(BALANCE_SPAN) : 0.14}]
set late_window [expr {[info exists ::env(BALANCE_LATE)] ? $::env(BALANCE_LATE) : 0.06}]
set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
set delay_cell sg13g2_buf_2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register clock pins of clk_core by leaf net, without the SRAMs, whose clocks
# the tree hook sets apart
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match */A_CLK [get_full_name $pin]]} {
      continue
    }
    dict lappend groups [get_full_name [get_net -of_objects $pin]] $pin
  }
  return $groups
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    error "clock balance: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# The clock pins' slew at the slow corner stays within 0.15 ns, about 0.11 ns
# at the typical corner, where the limit is 0.15 ns
set slew_limit 0.15

proc group_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
}

proc group_range {pins} {
  set values [lmap pin $pins { arrival $pin }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc spread {groups} {
  set low INF
  set high -INF
  dict for {net pins} $groups {
    lassign [group_range $pins] first last
    if {$low eq "INF" || $first < $low} { set low $first }
    if {$high eq "-INF" || $last > $high} { set high $last }
  }
  return [list $low $high]
}

proc leaf_driver {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock balance: no driver on $net_name"
}

# EXTRACTION
# The flow's parasitics give cut layers a tenth of the technology LEF's
# resistance and read the spread about a fifth smaller than the sign-off's. The
# balance reads its own extraction instead: the kit's rules, the LEF's via
# resistances and the slow corner's 12% more capacitance.
set tech [ord::get_db_tech]
set flow_cuts {}
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set found [$tech findLayer $layer]
    if {$found ne "NULL" && [$found getType] eq "CUT"} {
      dict set flow_cuts $layer [$found getResistance]
      $found setResistance $ohms
    }
  }
}
close $lef
if {[dict size $flow_cuts] < 5} {
  error "clock balance: [dict size $flow_cuts] cut layers with a resistance in $::env(TECH_LEF)"
}
set balance_spef $::env(OBJECTS_DIR)/clock_balance.spef
define_process_corner -ext_model_index 0 balance
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $balance_spef.nominal
set nominal [open $balance_spef.nominal]
set text [read $nominal]
close $nominal
if {![regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1.12 PF} text]} {
  error "clock balance: no C_UNIT line in $balance_spef.nominal"
}
set scaled [open $balance_spef w]
puts -nonewline $scaled $text
close $scaled
read_spef $balance_spef
dict for {layer ohms} $flow_cuts {
  [$tech findLayer $layer] setResistance $ohms
}

set groups [leaf_groups]
lassign [spread $groups] low high
puts [format "clock balance: %d leaf nets, arrivals %.3f to %.3f ns, spread %.3f ns" \
  [dict size $groups] $low $high [expr {$high - $low}]]

# LATE LEAVES
# The latest leaves mostly hang below a gate from a small buffer a level or two
# up that drives eight gates. Each clock buffer on the paths of the leaves within
# BALANCE_LATE of the latest at the start is tried one size up, those on most
# such paths first, and kept where those leaves come 3 ps or more earlier and no
# leaf becomes later than the latest, for up to four passes.
proc clock_path {net_name} {
  set path {}
  set net [[ord::get_db_block] findNet $net_name]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend path $driver
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return $path
}

set resized 0
lassign [spread $groups] low high
set late_limit [expr {$high - $late_window}]
for {set pass 0} {$pass < 4} {incr pass} {
  lassign [spread $groups] low high
  set uses [dict create]
  dict for {net pins} $groups {
    lassign [group_range $pins] first last
    if {$last <= $late_limit} {
      continue
    }
    foreach inst [clock_path $net] {
      if {[string match clkbuf_* [$inst getName]] && [dict exists $larger [[$inst getMaster] getName]]} {
        dict lappend uses [$inst getName] $net
      }
    }
  }
  set changed 0
  foreach entry [lsort -integer -decreasing -index 1 [lmap {name nets} $uses { list $name [llength $nets] }]] {
    set inst [$block findInst [lindex $entry 0]]
    set master [[$inst getMaster] getName]
    set late_pins [concat {*}[lmap net [dict get $uses [lindex $entry 0]] { dict get $groups $net }]]
    lassign [group_range $late_pins] first last
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    lassign [group_range $late_pins] first after
    lassign [spread $groups] new_low new_high
    if {$after > $last - 0.003 || $new_high > $high} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr resized
    incr changed
    puts [format "clock balance: %s %s to %s on %d late paths, %.3f to %.3f ns, latest %.3f ns" [$inst getName] $master \
      [dict get $larger $master] [lindex $entry 1] $last $after $new_high]
    set high $new_high
  }
  if {!$changed} {
    break
  }
}

# EARLY LEAVES
# A leaf earlier than the floor first gets a smaller driver, one size at a
# time, as long as it stays within the latest arrival. A leaf still early then
# gets a buffer beside its driver that takes all its registers, so it keeps its
# wiring and gains one stage.
lassign [spread $groups] low high
set floor [expr {$high - $balance_span}]
set downsized 0
set delayed 0
dict for {net pins} $groups {
  lassign [group_range $pins] first last
  if {$first >= $floor} {
    continue
  }
  set start $first
  set driver [[leaf_driver $net] getInst]
  while {$first < $floor && [string match clkbuf_* [$driver getName]] && [dict exists $smaller [[$driver getMaster] getName]]} {
    set master [[$driver getMaster] getName]
    $driver swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
    lassign [group_range $pins] next_first next_last
    if {$next_last > $high || [group_slew $pins] > $slew_limit} {
      $driver swapMaster [[ord::get_db] findMaster $master]
      break
    }
    set first $next_first
    incr downsized
  }
  if {$first < $floor} {
    set driver_pin [leaf_driver [get_full_name [get_net -of_objects [lindex $pins 0]]]]
    lassign [$driver_pin getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name balance_delay -net_name balance_delay
    set added [[leaf_driver [get_full_name [get_net -of_objects [lindex $pins 0]]]] getInst]
    while {[group_slew $pins] > $slew_limit && [dict exists $larger [[$added getMaster] getName]]} {
      $added swapMaster [[ord::get_db] findMaster [dict get $larger [[$added getMaster] getName]]]
    }
    lassign [group_range $pins] first last
    incr delayed
  }
  puts [format "clock balance: %s %.3f to %.3f ns, driver %s" $net $start $first [[$driver getMaster] getName]]
}

set groups [leaf_groups]
lassign [spread $groups] low high
set worst_slew [tcl::mathfunc::max {*}[lmap {net pins} $groups { group_slew $pins }]]
puts [format "clock balance: %d drivers larger, %d steps smaller, %d leaves delayed; arrivals %.3f to %.3f ns, spread %.3f ns, clock pin slew at most %.3f ns before routing" \
  $resized $downsized $delayed $low $high [expr {$high - $low}] $worst_slew]
