# Shift mode: the lane's constraints with test_mode and scan_enable held at 1
# and every clock at 10 ns.
set ::SIGNOFF_MODE scan_shift
source [file join [file dirname [info script]] cal_lane.sdc]
