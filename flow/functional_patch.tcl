# The functional patch of release 1.1, applied to the routed database of
# release 1.0 as the edits of the ECO stage. The data file comes from
# scripts/functional_patch.py.
source $::env(PATCH_DATA)
set block [ord::get_db_block]
set db [ord::get_db]

# NETS
foreach name $patch_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "patch: net $name exists"
  }
  odb::dbNet_create $block $name
}

# CELLS
# Each starts at its site; the ECO stage legalizes it into free rows there.
foreach entry $patch_cells {
  lassign $entry name master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "patch: cell $name exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CONNECTIONS
foreach entry $patch_connections {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "patch: $inst_name/$pin or net $net_name not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: no pin $pin on $inst_name"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# REMOVED CELLS
# Gates that drive nothing after the rewiring, and nets left without pins
set emptied {}
foreach name $patch_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: cell $name to remove not found"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend emptied $net
    }
  }
  odb::dbInst_destroy $inst
}
set removed_nets 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "patch: [llength $patch_cells] cells added, [llength $patch_removed] removed,\
  [llength $patch_connections] pins connected, $removed_nets nets removed"
