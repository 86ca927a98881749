set cal_top_mode scan_shift
source [file join [file dirname [info script]] cal_top.sdc]
