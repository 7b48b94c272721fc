# Settings of laypnr itself for the slice, sourced by the slice's clock tree and global
# route hooks.

# setup repair gives the slack beyond its margin back as area
set_opt_config -spend_slack 1

# Hold repair pads ends that already meet the margin, and at this slice most of that went
# on scan shift paths (1,530 buffers at global route, for 113 ends that missed). It pads
# only the ends that miss.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
