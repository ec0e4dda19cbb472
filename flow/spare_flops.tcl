# The spare flip-flops' clocks are tied, so they come from no clock port. The chain
# stitch stops on such a flip-flop and the timer counts it as an unclocked
# register, so both run with the spare flip-flops set aside. They are put back at
# their fixed places, in their groups, with their ties and dont_touch.
proc set_spare_flops_aside {} {
  set block [ord::get_db_block]
  set saved {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [list [[$iterm getMTerm] getName] [$net getName]]
      $net setDoNotTouch 0
    }
    set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
    lappend saved [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $group $pins]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  return $saved
}

proc restore_spare_flops {saved} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach entry $saved {
    lassign $entry name master_name location orient status group pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {$group ne ""} {
      [$block findGroup $group] addInst $inst
    }
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect [$block findNet [lindex $pin 1]]
    }
  }
  global_connect
  foreach entry $saved {
    set inst [$block findInst [lindex $entry 0]]
    $inst setDoNotTouch 1
    foreach pin [lindex $entry 6] {
      [$block findNet [lindex $pin 1]] setDoNotTouch 1
    }
  }
  puts "spares: [llength $saved] spare flip-flops set aside and put back"
}
