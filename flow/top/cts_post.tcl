set hooks [file dirname [info script]]
source $hooks/balance.tcl
set_dont_touch [dict keys $::skew_groups]

# Port budgets count from the mean arrival at the registers, which the constraints read
# once the tree exists.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set ::clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt
source $hooks/clock_report.tcl

# Every port keeps its own buffer, which setup repair would otherwise take out where a
# port feeds a scan chain directly.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach pin [$net getITerms] {
    if {[string match BUF* [[[$pin getInst] getMaster] getName]]} { lappend port_buffers [$pin getInst] }
  }
}
set_dont_touch [get_cells [lmap inst $port_buffers { $inst getName }]]

# Hold is repaired on the global routes, whose estimates are closer to the final wires.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
