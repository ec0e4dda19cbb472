# Release 2.0: the shift constraints with the clock gates' crossing ends
source [file join [file dirname [info script]] shift.sdc]
source [file join [file dirname [info script]] gates.tcl]
