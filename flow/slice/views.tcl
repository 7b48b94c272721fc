# One corner a session, since a view written with several corners loaded takes the slow
# clock-to-output at every corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed slice is timed on its extracted parasitics and its built tree, so the port
# budgets count from the mean clock arrival. A placed slice has ideal clocks.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/dcoh_slice_views.sdc
if {![file exists $spef]} {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
write_timing_model -library_name dcoh_slice_$corner $::env(VIEWS_DIR)/dcoh_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/dcoh_slice.lef
}
