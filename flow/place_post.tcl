source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/spares.tcl
