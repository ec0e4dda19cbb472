source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/checks.tcl

# ROUTED DATABASE
set input $::env(ECO_INPUT)
set input_sdc [file rootname $input].sdc
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
read_sdc $input_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports $::env(OBJECTS_DIR)

# EXTRACTED PARASITICS
proc extract {name} {
  set spef $::env(OBJECTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# VIOLATIONS
# Setup at the slow corner and hold at both, each endpoint once, with the limits
# of slew, capacitance and fanout at every corner.
proc report_violations {name} {
  set file $::env(REPORTS_DIR)/eco_[string map {" " _} $name].rpt
  set out [open $file w]
  set total 0
  set summary {}
  foreach {kind delay corner} {setup max slow hold min slow hold min fast} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set failing 0
    set worst 0.0
    set sum 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack >= 0.0} {
        continue
      }
      incr failing
      set sum [expr {$sum + $slack}]
      set worst [expr {min($worst, $slack)}]
      puts $out [format "%-5s %-4s %8.3f  %s" $kind $corner $slack [get_full_name [get_property $path endpoint]]]
    }
    lappend summary [format "%s %s %d (worst %.3f, total %.3f ns)" $kind $corner $failing $worst $sum]
    incr total $failing
  }
  foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
      fanout [sta::max_fanout_violation_count]] {
    lappend summary "$kind $count"
    incr total $count
  }
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "eco $name: [join $summary {, }]"
  return $total
}

extract eco_before
set found [report_violations before]
set edits [env_var_exists_and_non_empty ECO_EDITS]
set repair [expr {![env_var_exists_and_non_empty ECO_REPAIR] || $::env(ECO_REPAIR)}]

# NOTHING TO DO
if {!$edits && (!$found || !$repair)} {
  if {!$found} {
    puts "eco: no violation"
  }
  file copy -force $input $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $input_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Other scripts run in a scope of their own, so that their variables leave the
# ones of this script alone.
proc source_apart {file} {
  source $file
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc outside_region {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return 0
  }
  set box [$inst getBBox]
  foreach band [[$group getRegion] getBoundaries] {
    if {[$box xMin] >= [$band xMin] && [$box xMax] <= [$band xMax] &&
        [$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
      return 0
    }
  }
  return 1
}

# ROUNDS
# A round repairs, legalizes, routes and extracts again. Another round follows
# while violations are left, up to ECO_ROUNDS.
set rounds [expr {$repair ? $::env(ECO_ROUNDS) : 1}]
set left $found
set round 0
while {$round == 0 || ($left && $round < $rounds)} {
  incr round

  # State before the edits. Fillers come out first, so that new and larger cells
  # find room, and go back in after routing.
  remove_fillers
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [connections $net]
    }
  }
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental

  # Edits and repairs
  if {$edits && $round == 1} {
    source_apart $::env(ECO_EDITS)
  }
  if {$repair} {
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
      repair_design_helper
    }
    if {[sta::endpoint_violation_count max]} {
      repair_timing_helper -setup
    }
    if {[sta::endpoint_violation_count min]} {
      repair_timing_helper -hold {*}[env_var_or_empty ECO_HOLD_ARGS]
    }
  }

  # New buffers on a copy's nets join that copy's region
  source_apart $::env(FLOW_DIR)/tmr_regions.tcl

  # Legalization of new, resized and moved cells, and of members that lie
  # outside their region. Every other cell is locked meanwhile.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && ![outside_region $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Touched nets: their pins changed, or a cell on them moved or changed size
  set added 0
  set resized 0
  set moved 0
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
      incr moved
    } else {
      continue
    }
    dict set changed_cells $name 1
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set reroute [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set reroute 1
      }
    }
    if {$reroute} {
      incr touched
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco round $round: $added cells added, $removed removed, $resized resized, $moved moved; $touched nets routed again"

  # Routing
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $reports/eco_antennas.log
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }

  # Fill and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  check_supplies
  check_regions

  # The router's count, and a check of the filled layout
  drt::check_drc -output_file $reports/eco_check_drc.rpt
  set routed [route_violations $reports/eco_drc.rpt]
  set filled [route_violations $reports/eco_check_drc.rpt]
  puts "eco round $round: $routed routing violations, $filled in the filled layout"
  if {$routed || $filled} {
    error "eco: routing violations left, see $reports/eco_drc.rpt and $reports/eco_check_drc.rpt"
  }

  extract eco_round$round
  set left [report_violations "after round $round"]
}

# RESULT
puts "eco: $found violations found, $left left"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $input_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
