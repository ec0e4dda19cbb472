source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMS
# Each SRAM is found as the block instance under its wrapper, whose name is the
# first level of the instance path.
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set owner [lindex [split $name "./"] 0]
  if {![dict exists $plan_macros $owner]} {
    error "macro $name has no place in the floorplan"
  }
  lassign [dict get $plan_macros $owner] x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  # The location is the origin of the master, which a mirror moves off the box
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  dict set placed $owner $name
  puts "placed $name at $x $y $orient"
}
foreach owner [dict keys $plan_macros] {
  if {![dict exists $placed $owner]} {
    error "no SRAM found under $owner"
  }
}

# KEEP-OUTS
# Hard blockages along the pin edges leave the pins' channel free for their wires
dict for {owner box} $plan_keepouts {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# A ring of 5 um keeps cells and fill off every other edge. The SRAMs' array wells
# end 3.8 um inside the macro's edge, and a cell well closer than 1.8 um to them
# breaks the well rule NW.b1.
set ring [expr {round(5.0 * $dbu)}]
set core [$block getCoreArea]
foreach owner [dict keys $placed] {
  set box [[$block findInst [dict get $placed $owner]] getBBox]
  set x0 [expr {max([$box xMin] - $ring, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $ring, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $ring, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $ring, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 [$box yMin]
  odb::dbBlockage_create $block $x0 [$box yMax] $x1 $y1
  odb::dbBlockage_create $block $x0 [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] $x1 [$box yMax]
}
source $::env(FLOW_DIR)/frame_regions.tcl
