# FRAME PIPELINE
# The frame bus crosses the block in the east corridor. The 137 registers of each
# stage are placed in an array beside their pins, stage one below the north edge
# and stage two above the south edge, so the wires between the stages run once down
# the corridor. Left to the placer they packed into about 20 rows at the edge of
# their region nearest the other stage, where the incoming wires, the outgoing wires
# and the hold cells on the inputs overflowed the vertical tracks. In the array each
# row of registers is followed by two free rows for those cells.
source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set corridor_x [expr {[$core xMax] - round($plan_corridor_top * $dbu)}]
set row_period 3

# SRAMs and their placement rings
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach {stage pattern order} {one u_frame.stage_one* -decreasing two u_frame.frame_out* -increasing} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
        error "frame stage $stage: no bit index in [$inst getName]"
      }
      lappend registers [list $bit $inst]
    }
  }
  if {[llength $registers] != 137} {
    error "frame stage $stage: [llength $registers] registers instead of 137"
  }
  set registers [lsort -integer -index 0 $registers]
  set width [[[lindex $registers 0 1] getMaster] getWidth]

  # Row segments that reach the east edge, from the stage's own edge inwards
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] >= [$core xMax]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $order $rows]

  set placed 0
  set row_index 0
  set deepest 0
  while {$placed < [llength $registers]} {
    if {$row_index >= [llength $rows]} {
      error "frame stage $stage: no rows left for [expr {[llength $registers] - $placed}] registers"
    }
    set row [lindex $rows $row_index 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {max($corridor_x, [$box xMin])}]
    foreach obstacle $obstacles {
      lassign $obstacle left bottom right top
      if {$bottom < [$box yMax] && $top > [$box yMin] && $right > $start} {
        set start $right
      }
    }
    set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
    set per_row [expr {([$core xMax] - $start) / $width}]
    if {$per_row > 0} {
      set pitch [expr {(([$core xMax] - $start) / $per_row) / $site * $site}]
      for {set slot 0} {$slot < $per_row && $placed < [llength $registers]} {incr slot} {
        set inst [lindex $registers $placed 1]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$start + $slot * $pitch}] [$box yMin]
        $inst setPlacementStatus FIRM
        incr placed
      }
      set deepest [expr {abs([$box yMin] - [lindex $rows 0 0]) + [$box dy]}]
      incr row_index $row_period
    } else {
      incr row_index
    }
  }
  puts [format "frame stage %s: %d registers in rows %d um deep" $stage $placed [expr {$deepest / $dbu}]]
}
