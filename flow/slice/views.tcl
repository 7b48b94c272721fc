# One corner a session, since a view written with several corners loaded takes the slow
# clock-to-output at every corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_sdc $::env(PROJECT_ROOT)/constraints/dcoh_slice_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -library_name dcoh_slice_$corner $::env(VIEWS_DIR)/dcoh_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/dcoh_slice.lef
}
