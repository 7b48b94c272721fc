# Hold is repaired on the global routes just short of zero, and the few paths that the
# extracted wires then leave short are mended here, where laypnr times, routes and
# extracts the routed design again.
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $rules]
