source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
