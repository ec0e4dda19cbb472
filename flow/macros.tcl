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
