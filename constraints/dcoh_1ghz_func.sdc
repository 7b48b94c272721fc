set clk_period 1000
set held {scan_mode 0 scan_en 0}
source [file join [file dirname [info script]] dcoh.sdc]
