# Tree figures at each corner: arrival at the slices' clock pins and their spread, the
# latency of the spine's registers, hold across the slice boundary and the hold buffers.
if {![info exists ::clock_report]} { set ::clock_report $::env(REPORTS_DIR)/6_clock_tree.rpt }
set report [open $::clock_report w]
set slices [get_cells -filter "ref_name == dcoh_slice" *]
set slice_pins [get_pins -of_objects $slices -filter "name == clk"]
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne "dcoh_slice"} { lappend registers $pin }
}

foreach {corner side} {slow max fast min} {
  set arrivals [lmap pin $slice_pins { get_property $pin arrival_${side}_rise }]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $report [format "%s: slice clock pins %.1f to %.1f ps, spread %.1f ps" $corner $low $high [expr {$high - $low}]]
  set latencies [lmap pin $registers { get_property $pin arrival_${side}_rise }]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $report [format "%s: %d spine registers %.1f to %.1f ps, mean %.1f ps" $corner [llength $registers] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]
}

# worst hold slack at the fast corner on paths between the slices and the spine
set inputs [get_pins -of_objects $slices -filter "direction == input"]
foreach {label from to} [list "slice to spine" [list -from $slices] [list -to [all_registers -data_pins]] \
  "spine to slice" {} [list -to $inputs]] {
  set ends [find_timing_paths -path_delay min -scenes fast {*}$from {*}$to -group_path_count 1]
  set worst [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  puts $report "fast: worst hold $label $worst ps"
}

set held 0
set count 0
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set total [expr {$total + $area}]
  if {[regexp {hold\d+$} [$inst getName]]} {
    set held [expr {$held + $area}]
    incr count
  }
}
puts $report [format "hold buffers: %d, %.1f um2 of %.1f um2 of cells (%.2f%%)" $count $held $total [expr {100 * $held / $total}]]
close $report

report_clock_latency -clock clk -include_internal_latency >> $::clock_report
report_clock_skew -clock clk -include_internal_latency >> $::clock_report
report_clock_skew -hold -clock clk -include_internal_latency >> $::clock_report
