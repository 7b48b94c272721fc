# functional timing for the slice's Liberty views, without the port drivers
set clk_period 1000
set held {scan_mode 0 scan_en 0}
set port_drivers 0
source [file join [file dirname [info script]] dcoh_slice.sdc]

