source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] core_trunk.tcl]
source $::env(COMMON_FLOW)/post_cts.tcl
