# The floorplan's spare insertion on a small layout with one placed cell and a
# blockage; SPARE_FLOORPLAN_DATA names the cells
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def [file join [file dirname [info script]] hook.def]
source flow/spare_floorplan.tcl
