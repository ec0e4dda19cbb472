# Release 2.0: the functional constraints with the clock gates' crossing ends
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] gates.tcl]
