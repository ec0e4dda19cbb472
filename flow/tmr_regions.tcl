# Each triplication copy gets inclusive regions in the interleaved rows of its
# zone. The members are the cells of the copy instance and the buffer trees that
# repair puts on its inner nets, so the script runs again after every step that
# adds cells. Repeaters on the wires that enter a copy stay free, because they
# span the distance from the driving zone.
source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc inner_buffers {members} {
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
  return $members
}

set assigned 0
foreach entry $plan_regions {
  lassign $entry name letter prefixes boxes

  # Regions are made anew on every run. The first run takes the cells of the copy
  # instance by name; later runs keep the members found before, because repair
  # names its new cells after the driver's instance, wherever their loads are.
  set members {}
  set region [$block findRegion $name]
  if {$region ne "NULL"} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        dict set members [$inst getName] $inst
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  } else {
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      foreach prefix $prefixes {
        if {[string first "$prefix$letter/" $inst_name] == 0} {
          dict set members $inst_name $inst
        }
      }
    }
  }
  if {![dict size $members]} {
    error "triplication region $name: no cells under [join $prefixes ,]$letter"
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]

  set members [inner_buffers $members]
  dict for {inst_name inst} $members {
    set old [$inst getGroup]
    if {$old ne "NULL"} {
      $old removeInst $inst
    }
    $group addInst $inst
  }
  puts "triplication region $name: [dict size $members] cells in [llength $boxes] bands"
  incr assigned [dict size $members]
}
puts "triplication regions: $assigned cells assigned"
