# Frame registers first, then the spare islands in the rows they leave free
source [file join $::env(FLOW_DIR) frame_regions.tcl]
source [file join $::env(FLOW_DIR) spare_floorplan.tcl]
