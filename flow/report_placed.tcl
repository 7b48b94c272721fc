source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_3_timing.rpt

report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# endpoints within 5% of the period, by the unit that holds them, with the worst path of each
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -slack_max 60] {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set unit [lindex [split $end ./] 0]
  set slack [expr {[$path slack] * 1e12}]
  set count [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 0] + 1 : 1}]
  if {$count == 1 || $slack < [lindex [dict get $units $unit] 1]} {
    dict set units $unit [list $count $slack $start $end]
  } else {
    dict set units $unit [lreplace [dict get $units $unit] 0 0 $count]
  }
}
set out [open $report a]
puts $out "\nendpoints under 60 ps of slack by unit: count, worst slack in ps, its start and end"
dict for {unit row} $units {
  lassign $row count slack start end
  puts $out [format "%-16s %6d %8.1f  %s -> %s" $unit $count $slack $start $end]
}
close $out

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
