source $::env(PROJECT_ROOT)/flow/cts_sram.tcl

# Port budgets count from the mean arrival at the registers, which the constraints read
# once the tree exists.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
