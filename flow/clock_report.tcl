# the flat design and its functional constraints, loaded as for flat timing
set ::env(FLAT_MODE) func
set ::env(FLAT_CLOCKS) propagated
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit 600
set skew_limit 100
set spread_limit 25

# The latency of a pin is the arrival of the rising edge, counted from the corner pin. The
# trees hold no inverter, so the rising edge at a sink comes from the rising edge at the
# pin.
set origin [get_property [get_ports clk] arrival_max_rise]
proc latency {pin side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} { return "" }
  expr {$arrival - $::origin}
}

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set summary [open $out_dir/clock-$corner.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}
set faults 0

proc figure {name value limit where} {
  if {$value eq ""} {
    say [format "%-16s %9s     limit %4d ps  FAIL  %s" $name "-" $limit $where]
    incr ::faults
    return
  }
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr ::faults }
  say [format "%-16s %9.1f ps  limit %4d ps  %s  %s" $name $value $limit $verdict $where]
}

say "clock figures, corner $corner, clk from the corner pin"

# Every register and SRAM on clk. Skew takes each sink midway between its early and late
# arrival, as the port budgets count it, and the insertion delay is the latest late arrival.
set sinks [all_registers -clock clk -clock_pins]
set sram_count 0
set unmeasured 0
set latest ""
set spread {}
foreach pin $sinks {
  set late [latency $pin max]
  set early [latency $pin min]
  if {$late eq "" || $early eq ""} {
    incr unmeasured
    continue
  }
  set sram [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
  incr sram_count $sram
  if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
  lappend spread [list [expr {($early + $late) / 2}] [get_full_name $pin] $sram $late]
}
set spread [lsort -real -index 0 $spread]
say "sinks            [llength $spread] registers and SRAMs, of which $sram_count SRAMs"
set registers [lmap sink $spread { expr {[lindex $sink 2] ? [continue] : $sink} }]
if {[llength $registers]} {
  say [format "registers alone  %9.1f ps skew, %.1f ps insertion delay" \
    [expr {[lindex $registers end 0] - [lindex $registers 0 0]}] [tcl::mathfunc::max {*}[lmap sink $registers { lindex $sink 3 }]]]
}

if {$unmeasured || ![llength $spread]} {
  say "FAIL [expr {$unmeasured + ([llength $spread] == 0)}] clock sinks have no propagated arrival"
  incr faults
  figure "insertion delay" "" $insertion_limit ""
  figure "skew" "" $skew_limit ""
} else {
  figure "insertion delay" [lindex $latest 0] $insertion_limit [lindex $latest 1]
  lassign [lindex $spread 0] first first_pin
  lassign [lindex $spread end] last last_pin
  figure "skew" [expr {$last - $first}] $skew_limit "$first_pin [format %.1f $first], $last_pin [format %.1f $last]"
}

# slice taps
set taps {}
foreach slice $slices {
  set late [latency [get_pins $slice/clk] max]
  set early [latency [get_pins $slice/clk] min]
  if {$late eq "" || $early eq ""} {
    say "FAIL $slice/clk has no propagated arrival"
    incr faults
    continue
  }
  lappend taps [list [expr {($early + $late) / 2}] $slice]
  say [format "tap %-12s %9.1f ps" $slice [lindex $taps end 0]]
}
if {[llength $taps] == [llength $slices]} {
  set taps [lsort -real -index 0 $taps]
  figure "tap spread" [expr {[lindex $taps end 0] - [lindex $taps 0 0]}] $spread_limit \
    "[lindex $taps 0 1] to [lindex $taps end 1]"
} else {
  figure "tap spread" "" $spread_limit ""
}

if {$faults} {
  say "FAIL clock figures, corner $corner"
  close $summary
  exit 1
}
say "PASS clock figures, corner $corner"
close $summary
