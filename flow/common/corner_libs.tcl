# Liberty of one corner (VIEW_CORNER slow, fast or typical) with the level's
# macro views. Views and clock reports are made in a session of one corner,
# because with several loaded a generated clock and a timing model take the
# slow corner's clock arrival at the fast one too.

set corner_lists {
  slow {WC_NLDM_LIB_FILES WC_NLDM_DFF_LIB_FILE LEVEL_SLOW_LIBS}
  fast {BC_NLDM_LIB_FILES BC_NLDM_DFF_LIB_FILE LEVEL_FAST_LIBS}
  typical {TC_NLDM_LIB_FILES TC_NLDM_DFF_LIB_FILE LEVEL_TYPICAL_LIBS}
}
set view_corner $::env(VIEW_CORNER)
set corner_files {}
foreach name [dict get $corner_lists $view_corner] {
  if {[info exists ::env($name)]} {
    foreach file $::env($name) {
      if {$file ni $corner_files} {
        lappend corner_files $file
      }
    }
  }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $corner_files {
  read_liberty $file
}
