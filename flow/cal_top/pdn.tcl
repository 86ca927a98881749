source [file join [file dirname [info script]] geometry.tcl]
set geometry [cal_top_geometry]
source $::env(COMMON_FLOW)/supply.tcl

# Straps are laid at a pitch over the whole core, and a second set of the same layer,
# halfway between them, is limited to the left leg by its offset and count. The left
# leg's rows only span the leg, so the extra horizontal straps stop at the notch.
set core_origin [lindex [dict get $geometry core] 0]
set leg_bottom [expr {[dict get $geometry bottom_height] - $core_origin}]
set leg_top [expr {[dict get $geometry die_height] - 2 * $core_origin}]
set leg_width [expr {[dict get $geometry leg_width] - 2 * $core_origin}]

proc leg_straps {layer width spacing pitch offset from to} {
  set first [expr {$offset + $pitch / 2}]
  set first [expr {$first + max(0, ceil(($from - $first) / $pitch)) * $pitch}]
  set count [expr {int(($to - $first) / $pitch) + 1}]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $first \
    -number_of_straps $count
}

# rails, and M5 straps over the top's own rows
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# M6 and M7 at 8.64 um over the bottom leg, where M6 carries the lane outputs, and 4.32 um over the left leg
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
leg_straps M6 0.288 0.096 8.64 2.16 $leg_bottom $leg_top
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 8.64 -offset 4.32
leg_straps M7 0.544 0.096 8.64 4.32 0 $leg_width
add_pdn_connect -grid top -layers {M5 M6}
# the default cut pitch breaks the V6 spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# M8 and M9 mesh at 21.6 um, and 10.8 um over the left leg
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
leg_straps M8 1.6 1.6 21.6 5.4 $leg_bottom $leg_top
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
leg_straps M9 1.6 1.6 21.6 5.4 0 $leg_width
add_pdn_connect -grid top -layers {M7 M8}
# the default cut pitch breaks the V8 rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes join from the M6 straps down to their own M5 straps
define_pdn_grid -name lanes -macro -cells cal_lane -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M5 M6}

# srams join by the M5 straps that cross their M4 pins
define_pdn_grid -name srams -macro -cells fakeram7_256x32 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
