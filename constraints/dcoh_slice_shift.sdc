# scan_en stays free, so shift and capture cycles are both timed
set clk_period 10000
set held {scan_mode 1}
source [file join [file dirname [info script]] dcoh_slice.sdc]
