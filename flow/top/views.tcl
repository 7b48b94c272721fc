# One corner a session, since a view written with several corners loaded takes the slow
# clock-to-output at every corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# The level's constraints give every input a driving cell, which the timing model would
# count into each arc from the clock port. The views are timed from a copy without it.
set source [open $::env(PROJECT_ROOT)/constraints/dcoh.sdc]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set views_sdc $::env(VIEWS_DIR)/dcoh_views.sdc
set copy [open $views_sdc w]
puts $copy "set clk_period 1000"
puts $copy "set held {scan_mode 0 scan_en 0}"
puts $copy $constraints
close $copy
read_sdc $views_sdc

set corner $::env(CORNERS)
set lib_file $::env(VIEWS_DIR)/dcoh_$corner.lib
write_timing_model -library_name dcoh_$corner $lib_file
source $::env(PROJECT_ROOT)/flow/least_period.tcl
set_least_periods $lib_file {clk ring_clk}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/dcoh.lef
}
