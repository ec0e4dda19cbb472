# Spare-cell islands fixed in the floorplan before global placement. The data
# file comes from scripts/spare_floorplan.py, which worked the sites out from the
# plan, so every cell is checked here against the rows and the placed cells.
source $::env(SPARE_FLOORPLAN_DATA)
set block [ord::get_db_block]
set db [ord::get_db]
if {[$block getDbUnitsPerMicron] != $spare_units} {
  error "spares: the data is in $spare_units units per um, the database in [$block getDbUnitsPerMicron]"
}

# ROWS AND TAKEN SITES
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Placed cells and hard blockages by the rows that they cross
set taken {}
proc take {name x0 y0 x1 y1} {
  upvar taken taken row_ys row_ys row_height row_height
  foreach y $row_ys {
    if {$y >= $y1} {
      break
    }
    if {$y + $row_height > $y0} {
      dict lappend taken $y [list $x0 $x1 $name]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  take [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  take "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# SITES OF THE SPARES
# A cell must lie on the site grid of a row of its own orientation, with no
# placed cell or blockage under it.
set faults {}
foreach entry $spare_cells {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: cell $name exists"
  }
  set x1 [expr {$x + [$master getWidth]}]
  set on_row 0
  if {[dict exists $rows $y]} {
    foreach segment [dict get $rows $y] {
      lassign $segment row_x0 row_x1 row_orient site
      if {$x >= $row_x0 && $x1 <= $row_x1 && ($x - $row_x0) % $site == 0 && $row_orient eq $orient} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    lappend faults "$name ($master_name) at $x $y $orient is on no row of that orientation"
    continue
  }
  if {[dict exists $taken $y]} {
    foreach box [dict get $taken $y] {
      lassign $box taken_x0 taken_x1 owner
      if {$x < $taken_x1 && $x1 > $taken_x0} {
        lappend faults "$name ($master_name) at $x $y overlaps $owner"
        break
      }
    }
  }
  dict lappend taken $y [list $x $x1 $name]
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "ERROR spares: $fault"
  }
  error "spares: [llength $faults] of [llength $spare_cells] cells cannot take their sites"
}

# TIE NETS
foreach name $spare_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "spares: net $name exists"
  }
  odb::dbNet_create $block $name
}

# CELLS
foreach entry $spare_cells {
  lassign $entry name master_name x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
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

# Spares and their tie nets are kept from every later repair once they are
# connected. A repair that buffered a tie net would have to disconnect a spare.
foreach entry $spare_cells {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
foreach name $spare_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "spares: [llength $spare_cells] cells fixed, [llength $spare_nets] tie nets,\
  [expr {[llength $spare_connections] - [llength $spare_nets]}] pins tied"
