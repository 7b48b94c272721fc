set hooks [file dirname [info script]]
source $hooks/balance.tcl
set_dont_touch [dict keys $::skew_groups]

# Port budgets count from the mean arrival at the registers, which the constraints read
# once the tree exists.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set ::clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt
source $hooks/clock_report.tcl

# Hold is repaired on the global routes, whose estimates are closer to the final wires.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
