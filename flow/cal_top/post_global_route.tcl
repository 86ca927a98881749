source [file join [file dirname [info script]] grt_repair.tcl]
source [file join [file dirname [info script]] trunk_guides.tcl]
