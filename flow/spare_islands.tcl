# Spare-cell islands of release 1.2, added to the routed database of release 1.1
# as the edits of the ECO stage. The data file comes from scripts/spare_islands.py.
source $::env(SPARE_DATA)
set block [ord::get_db_block]
set db [ord::get_db]

# TIE NETS
foreach name $spare_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "spares: net $name exists"
  }
  odb::dbNet_create $block $name
}

# CELLS
# Each is placed on free sites that the script found; legalization keeps them
# there.
foreach entry $spare_cells {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: cell $name exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# TIES
foreach entry $spare_connections {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: no pin $pin on $inst_name"
  }
  $iterm connect [$block findNet $net_name]
}
global_connect

# Spares are kept from every later repair once they are connected
foreach entry $spare_cells {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
puts "spares: [llength $spare_cells] cells, [llength $spare_nets] tie nets,\
  [expr {[llength $spare_connections] - [llength $spare_nets]}] pins tied"
