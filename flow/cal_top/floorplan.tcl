source [file join [file dirname [info script]] geometry.tcl]
set geometry [cal_top_geometry]

# The outline is an L, and the notch above lanes 1 to 7 belongs to the
# down-converter. The flow reads DIE_AREA and CORE_AREA after this hook, so
# the polygons derived here from the lane abstract take effect.
set ::env(DIE_AREA) [dict get $geometry outline]
set ::env(CORE_AREA) [dict get $geometry core]
puts "cal_top outline [dict get $geometry outline]"
