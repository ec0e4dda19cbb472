# Each triplication copy gets inclusive regions in the interleaved rows of its
# zone. The members are the cells of the copy instance and every cell that the
# layout adds in the cone of the copy's flip-flops, so the script runs again
# after every step that adds cells.
source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED CELLS
# The first run marks the cells that synthesis wrote. Cells added later carry
# no copy of their own: the layout names them after a driver wherever their
# loads lie.
set first_run 1
foreach entry $plan_regions {
  if {[$block findRegion [lindex $entry 0]] ne "NULL"} {
    set first_run 0
  }
}
if {$first_run} {
  foreach inst [$block getInsts] {
    odb::dbBoolProperty_create $inst synthesized 1
  }
}

if {![info exists ::tmr_split_count]} {
  set ::tmr_split_count 0
}

proc synthesized {inst} {
  return [expr {[odb::dbBoolProperty_find $inst synthesized] ne "NULL"}]
}

proc single_stage {inst} {
  # A buffer, an inverter or a delay cell: one signal input, one signal output
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc stops {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc data_drivers {inst} {
  # Drivers of the data and reset inputs, and of a copy's own clock gate's enable:
  # clocks and scan pins are idle in operation
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SCD SCE} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    lappend drivers $driver
  }
  return $drivers
}

proc tree_within {inst members} {
  # The buffers of a tree below inst, if every leaf of the tree is a member
  set tree [list $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return {}
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[dict exists $members [$next getName]]} {
        continue
      }
      if {![single_stage $next]} {
        return {}
      }
      set below [tree_within $next $members]
      if {![llength $below]} {
        return {}
      }
      lappend tree {*}$below
    }
  }
  return $tree
}

# COPY CELLS
set copy_of {}
set region_of {}
foreach entry $plan_regions {
  lassign $entry name letter prefixes boxes
  foreach prefix $prefixes {
    dict set region_of "$prefix $letter" $name
  }
}
foreach inst [$block getInsts] {
  if {![synthesized $inst]} {
    continue
  }
  if {[regexp {^(.*_tmr_)([abc])/} [$inst getName] -> stem letter] && [dict exists $region_of "$stem $letter"]} {
    dict set copy_of [$inst getName] [list $stem $letter]
  }
}

# CONES
# Each copy's cone runs back from its flip-flops through combinational cells to
# flip-flops, ports and the synthesized cells outside the copy.
set reached {}
dict for {inst_name key} $copy_of {
  set inst [$block findInst $inst_name]
  if {![stops $inst]} {
    continue
  }
  set pending [data_drivers $inst]
  while {[llength $pending]} {
    set driver [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$driver eq "NULL" || [stops $driver]} {
      continue
    }
    set driver_name [$driver getName]
    if {[dict exists $reached $driver_name] && $key in [dict get $reached $driver_name]} {
      continue
    }
    if {[synthesized $driver] && (![dict exists $copy_of $driver_name] || [dict get $copy_of $driver_name] ne $key)} {
      continue
    }
    dict lappend reached $driver_name $key
    lappend pending {*}[data_drivers $driver]
  }
}

proc origins {inst copy_of} {
  # First flip-flops, ports and synthesized cells behind an added cell, through
  # added cells and the copies' own buffers and inverters
  set found {}
  set seen [dict create [$inst getName] 1]
  set pending [data_drivers $inst]
  while {[llength $pending]} {
    set driver [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$driver eq "NULL"} {
      continue
    }
    if {[stops $driver] || ([synthesized $driver] && !([dict exists $copy_of [$driver getName]] && [single_stage $driver]))} {
      lappend found $driver
    } elseif {![dict exists $seen [$driver getName]]} {
      dict set seen [$driver getName] 1
      lappend pending {*}[data_drivers $driver]
    }
  }
  return $found
}

proc band_distance {inst boxes dbu} {
  # Distance in um from a placed cell to the nearest of a region's bands
  set status [$inst getPlacementStatus]
  if {$status eq "NONE" || $status eq "UNPLACED"} {
    return 0.0
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set nearest inf
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set nearest [expr {min($nearest, max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1))}]
  }
  return $nearest
}

set boxes_of {}
foreach entry $plan_regions {
  dict set boxes_of [lindex $entry 0] [lindex $entry 3]
}

# OWNERS OF ADDED CELLS
# An added cell joins the copy whose logic it carries, also where it drives
# logic outside the copy. One that carries a flip-flop's output joins that
# flip-flop's copy, and one on an input joins the single copy that it feeds.
# One on an input of several copies stays free, as its source is common to them.
set owner {}
set rank_of {}
set faults 0
dict for {inst_name keys} $reached {
  set inst [$block findInst $inst_name]
  if {[synthesized $inst]} {
    continue
  }
  set sources [origins $inst $copy_of]
  foreach stem [lsort -unique [lmap key $keys {lindex $key 0}]] {
    set here [lsort -unique [lmap key $keys {expr {[lindex $key 0] eq $stem ? $key : [continue]}}]]
    set logic {}
    set flops {}
    foreach source $sources {
      set source_name [$source getName]
      if {![dict exists $copy_of $source_name] || [lindex [dict get $copy_of $source_name] 0] ne $stem} {
        continue
      }
      if {[stops $source]} {
        lappend flops [dict get $copy_of $source_name]
      } else {
        lappend logic [dict get $copy_of $source_name]
      }
    }
    set logic [lsort -unique $logic]
    set flops [lsort -unique $flops]
    set chosen {}
    if {[llength $logic] == 1} {
      set chosen [lindex $logic 0]
      if {[llength $here] > 1 || [lindex $here 0] ne $chosen} {
        puts "triplication regions: $inst_name carries the logic of [join $chosen {}] into [join [lmap key $here {join $key {}}] {, }]"
        incr faults
      }
    } elseif {[llength $logic] > 1} {
      puts "triplication regions: $inst_name carries the logic of [join [lmap key $logic {join $key {}}] {, }]"
      incr faults
    } elseif {[llength $flops] == 1} {
      set chosen [lindex $flops 0]
    } elseif {[llength $here] == 1} {
      set chosen [lindex $here 0]
    } elseif {[llength $flops]} {
      puts "triplication regions: $inst_name joins the flip-flops of [join [lmap key $flops {join $key {}}] {, }]"
      incr faults
    }
    # A copy whose logic or flip-flop the cell carries comes before one that it
    # only feeds, which may be a copy of another triplet in another zone. Among
    # copies that it only feeds, such as one letter's copies on a reset net, the
    # nearest bands win.
    if {[llength $chosen]} {
      set region_name [dict get $region_of [join $chosen " "]]
      set rank [expr {[llength $logic] || [llength $flops] ? 2 : 1}]
      set distance [band_distance $inst [dict get $boxes_of $region_name] $dbu]
      if {![dict exists $rank_of $inst_name]} {
        set better 1
      } else {
        lassign [dict get $rank_of $inst_name] old_rank old_distance
        set better [expr {$rank > $old_rank || ($rank == $old_rank && $rank == 1 && $distance < $old_distance)}]
      }
      if {$better} {
        dict set owner $inst_name $region_name
        dict set rank_of $inst_name [list $rank $distance]
      }
    }
  }
}

# SPLIT BUFFERS
# Repair can put one buffer or inverter on a copy's net that also drives logic
# outside every copy's cone. Drawn into the copy's band it would leave those loads
# at the end of a long wire, so such a cell is split: a clone at its place takes
# the loads outside the cones, and only the copy's share moves into the band.
set inside [dict create]
foreach name [concat [dict keys $copy_of] [dict keys $reached]] {
  dict set inside $name 1
}
set split 0
dict for {inst_name region_name} $owner {
  set inst [$block findInst $inst_name]
  if {![single_stage $inst]} {
    continue
  }
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set outside {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set next [$load getInst]
    if {[dict exists $inside [$next getName]]} {
      continue
    }
    if {[single_stage $next] && [llength [tree_within $next $inside]]} {
      continue
    }
    lappend outside $load
  }
  if {![llength $outside]} {
    continue
  }
  if {[llength $outside] == [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]} {
    error "triplication regions: $inst_name is in a copy's cone but drives no cell of one"
  }
  while {[$block findInst "tmr_split_$::tmr_split_count"] ne "NULL"} {
    incr ::tmr_split_count
  }
  set clone [odb::dbInst_create $block [$inst getMaster] "tmr_split_$::tmr_split_count"]
  set clone_net [odb::dbNet_create $block "tmr_split_net_$::tmr_split_count"]
  $clone_net setSigType SIGNAL
  $clone setOrient [$inst getOrient]
  $clone setLocation {*}[$inst getLocation]
  $clone setPlacementStatus PLACED
  [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
  foreach load $outside {
    $load disconnect
    $load connect $clone_net
  }
  incr split
}
if {$split} {
  global_connect
}
puts "triplication regions: $split cells split from the loads outside their copy"

# REGIONS
set assigned 0
foreach entry $plan_regions {
  lassign $entry name letter prefixes boxes

  # Regions are made anew on every run, with the cells of the copy instance and
  # the added cells found above
  set members {}
  set region [$block findRegion $name]
  if {$region ne "NULL"} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  dict for {inst_name key} $copy_of {
    if {[dict get $region_of [join $key " "]] eq $name} {
      dict set members $inst_name [$block findInst $inst_name]
    }
  }

  # Each copy's reset synchronizer sits in the copy's west bands, next to the
  # reset pin and to the corner where the west zone meets X3. Placed freely it lay
  # 600 um from the west bands, and the repeaters on its reset net, which belong
  # to the copy, were then drawn into the bands and left the net unbuffered.
  if {[regexp {^tmr_west_([abc])$} $name -> copy]} {
    foreach inst [$block getInsts] {
      if {[string match "u_tmr_reset_sync_$copy.*" [$inst getName]]} {
        dict set members [$inst getName] $inst
      }
    }
  }
  if {![dict size $members]} {
    error "triplication region $name: no cells under [join $prefixes ,]$letter"
  }

  # Spare islands of this copy, set into its bands when they were added. Outside
  # the group the legalizer would move them out of the region.
  foreach inst [$block getInsts] {
    if {[regexp "^spare_i\[0-9\]+${letter}_" [$inst getName]] && [band_distance $inst $boxes $dbu] == 0.0} {
      dict set members [$inst getName] $inst
    }
  }
  set added 0
  dict for {inst_name region_name} $owner {
    if {$region_name eq $name} {
      dict set members $inst_name [$block findInst $inst_name]
      incr added
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]

  # Buffer trees below the copy whose every leaf is in the copy
  foreach inst [dict values $members] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {![$load isInputSignal] || [dict exists $members [$next getName]] || ![single_stage $next]} {
          continue
        }
        foreach buffer [tree_within $next $members] {
          dict set members [$buffer getName] $buffer
        }
      }
    }
  }
  dict for {inst_name inst} $members {
    set old [$inst getGroup]
    if {$old ne "NULL"} {
      $old removeInst $inst
    }
    $group addInst $inst
  }
  puts "triplication region $name: [dict size $members] cells ($added added in the cones) in [llength $boxes] bands"

  # Members placed far from their bands, which the next legalization moves
  set far {}
  dict for {inst_name inst} $members {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set dx [expr {max(0.0, $bx0 - double($x) / $dbu, double($x) / $dbu - $bx1)}]
      set dy [expr {max(0.0, $by0 - double($y) / $dbu, double($y) / $dbu - $by1)}]
      lappend nearest [expr {$dx + $dy}]
    }
    set distance [tcl::mathfunc::min {*}$nearest]
    if {$distance > 50.0} {
      lappend far [list $distance $inst_name [[$inst getMaster] getName]]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 4] {
    puts [format "  %.0f um from the bands: %s (%s)" {*}$entry]
  }
  if {[llength $far]} {
    puts "triplication region $name: [llength $far] members more than 50 um from the bands"
  }
  incr assigned [dict size $members]
}
puts "triplication regions: $assigned cells assigned, $faults cells that join two copies"
