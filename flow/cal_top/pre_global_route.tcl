source [file join [file dirname [info script]] notch_band.tcl]
source [file join [file dirname [info script]] trunk_reserve.tcl]
