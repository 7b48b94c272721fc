# Timing repair resizes cells after the last repair of slews and loads, and at one layout
# it left a repair buffer, resized to a delay cell, driving 26 fF against the 23 fF limit.
# Slews and loads are repaired once more on the routed guides, and hold at the ends that
# this leaves short.
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
