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
# CHANNELS BETWEEN SRAMS
# Soft blockages keep global placement out of the channels between the SRAMs of a
# row and out of the east corridor beside the transform banks. Cells placed there
# took the vertical tracks at the channels' mouths, which then overflowed; repair
# and legalization may still put buffers in them.
set reach [expr {round(($plan_corridor + 10.0) * $dbu)}]
set spans {}
foreach owner [dict keys $placed] {
  set box [[$block findInst [dict get $placed $owner]] getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[dict exists $plan_keepouts $owner]} {
    lassign [dict get $plan_keepouts $owner] kx0 ky0 kx1 ky1
    set y0 [expr {min($y0, round($ky0 * $dbu))}]
    set y1 [expr {max($y1, round($ky1 * $dbu))}]
  }
  lappend spans [list $owner [$box xMin] [$box xMax] $y0 $y1]
}
set channels 0
foreach left $spans {
  lassign $left left_owner lx0 lx1 ly0 ly1
  foreach right $spans {
    lassign $right right_owner rx0 rx1 ry0 ry1
    if {$rx0 <= $lx1 || $ry0 >= $ly1 || $ry1 <= $ly0} {
      continue
    }
    set between 0
    foreach other $spans {
      lassign $other other_owner ox0 ox1
      if {$ox0 >= $lx1 && $ox1 <= $rx0} {
        set between 1
      }
    }
    if {$between || $rx0 - $lx1 > round(200.0 * $dbu)} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [expr {$lx1 + $ring}] [expr {max($ly0, $ry0)}] \
      [expr {$rx0 - $ring}] [expr {min($ly1, $ry1)}]]
    $blockage setSoft
    incr channels
    puts "channel between $left_owner and $right_owner kept free of placement"
  }
  if {[$core xMax] - $lx1 <= $reach && [$core xMax] - $lx1 > $ring} {
    set blockage [odb::dbBlockage_create $block [expr {$lx1 + $ring}] $ly0 [$core xMax] $ly1]
    $blockage setSoft
    incr channels
    puts "corridor beside $left_owner kept free of placement"
  }
}

# The free column between the west triplication bands and the transform banks
# carries the wires between the west zone and X3.
set west_right 0
foreach entry $plan_regions {
  lassign $entry name letter prefixes boxes
  if {[string match tmr_west_* $name]} {
    foreach box $boxes {
      set west_right [expr {max($west_right, round([lindex $box 2] * $dbu))}]
    }
  }
}
foreach span $spans {
  lassign $span owner x0 x1 y0 y1
  if {[string match u_tbank* $owner] && $x0 > $west_right + $ring && $x0 - $west_right <= round(50.0 * $dbu)} {
    set blockage [odb::dbBlockage_create $block $west_right $y0 [expr {$x0 - $ring}] $y1]
    $blockage setSoft
    incr channels
    puts "column west of $owner kept free of placement"
  }
}

