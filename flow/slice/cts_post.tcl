source $::env(PROJECT_ROOT)/flow/cts_sram.tcl

# Port budgets count from the mean clock arrival at the registers, which the constraints read
# once the tree exists.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# Hold at the SRAM inputs read 16 ps worse after extraction than at the tree, so repair
# keeps 20 ps more there.
set_clock_uncertainty -hold 30 [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
