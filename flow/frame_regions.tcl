# FRAME PIPELINE
# The frame bus crosses the block in the east corridor. Stage one is held within
# 300 um of the north pins and stage two within 300 um of the south pins, so the
# 137 wires between them run once down the corridor instead of in and out of X2.
source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round(300.0 * $dbu)}]
set x0 [expr {[$core xMax] - round($plan_corridor_top * $dbu)}]

foreach {name pattern y0 y1} [list \
  frame_stage_one {u_frame.stage_one*} [expr {[$core yMax] - $reach}] [$core yMax] \
  frame_stage_two {u_frame.frame_out*} [$core yMin] [expr {[$core yMin] + $reach}]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 [$core xMax] $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count != 137} {
    error "frame region $name: $count registers instead of 137"
  }
  puts "frame region $name: $count registers"
}
