# Clock arrivals of the engine's port registers against the mean arrivals that the port
# budgets count from, one corner a session, on the flat design (both levels' final netlists
# and extractions). For each group of port registers: the arrival midway between early and
# late, against the mean over every register of the engine (the flat run's reference) and
# over the spine's registers alone (the top level's own reference), the early-late spread,
# and one register's clock path stage by stage beside a slice register's. Then the worst
# paths from each group of inputs: setup at the slow corner, hold at the fast one.
set ::env(FLAT_CLOCKS) propagated
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set summary [open $out_dir/port-clocks-$corner-$mode.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}
set faults 0

set origin [get_property [get_ports clk] arrival_max_rise]
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  expr {$value - $::origin}
}
proc midway {pin} {
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq "" || $late eq ""} { return "" }
  expr {($early + $late) / 2}
}
proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : ""} }

# register clock pins on clk: the engine's and the spine's
set all_pins {}
set spine_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  if {[midway $pin] eq ""} continue
  lappend all_pins $pin
  if {![string match u_slice* [get_full_name $pin]]} { lappend spine_pins $pin }
}
set engine_mean [mean [lmap pin $all_pins { midway $pin }]]
set spine_mean [mean [lmap pin $spine_pins { midway $pin }]]
if {$engine_mean eq "" || $spine_mean eq ""} {
  say "FAIL no propagated register arrivals"
  exit 2
}
say "port clocks, corner $corner, mode $mode, arrivals from the clk pin (ps)"
say [format "engine mean %7.1f over %d registers, spine mean %7.1f over %d registers, spine - engine %6.1f" \
  $engine_mean [llength $all_pins] $spine_mean [llength $spine_pins] [expr {$spine_mean - $engine_mean}]]

# The clock pins of the registers and gates that a group of ports reaches, or that reach it.
proc group_pins {ports direction} {
  if {$direction eq "in"} {
    set ends [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $ports -startpoints_only -flat]
  }
  set pins {}
  foreach end $ends {
    if {[get_property $end is_port]} continue
    set cell [get_cells -of_objects $end]
    set clock [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {![llength $clock]} { set clock [get_pins -quiet [get_full_name $cell]/CLK] }
    foreach pin $clock { dict set pins [get_full_name $pin] $pin }
  }
  dict values $pins
}

set groups {
  "device ingress (dev_req_data, dev_req_valid)" in {dev_req_data* dev_req_valid}
  "device completion ready (dev_cpl_ready)" in {dev_cpl_ready}
  "host ingress (host_* inputs)" in {host_req_valid host_req_data* host_rsp_ready host_bisnp_ready host_birsp_valid host_birsp_data*}
  "memory ready (mem*_req_ready)" in {mem0_req_ready mem1_req_ready}
  "host outputs" out {host_req_ready host_rsp_valid host_rsp_data* host_bisnp_valid host_bisnp_data* host_birsp_ready}
  "device outputs" out {dev_req_ready dev_cpl_valid dev_cpl_data*}
  "memory outputs" out {mem0_req_valid mem0_req_data* mem1_req_valid mem1_req_data*}
}

say "\n[format {%-46s %5s %8s %8s %8s %8s %8s %8s} group pins mid min-mid max-mid vs-engine vs-spine late-early]"
set examples {}
foreach {title direction patterns} $groups {
  set ports [get_ports $patterns]
  set pins [group_pins $ports $direction]
  set mids [lmap pin $pins { midway $pin }]
  set mids [lmap value $mids { expr {$value eq "" ? [continue] : $value} }]
  if {![llength $mids]} {
    say "FAIL $title: no clocked register or gate"
    incr faults
    continue
  }
  set group_mean [mean $mids]
  set spreads [lmap pin $pins { expr {[midway $pin] eq "" ? [continue] : [arrival $pin max] - [arrival $pin min]} }]
  say [format "%-46s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $title [llength $mids] $group_mean \
    [expr {[tcl::mathfunc::min {*}$mids] - $group_mean}] [expr {[tcl::mathfunc::max {*}$mids] - $group_mean}] \
    [expr {$group_mean - $engine_mean}] [expr {$group_mean - $spine_mean}] [mean $spreads]]
  # the group's register nearest its mean stands for it
  set best ""
  foreach pin $pins {
    set mid [midway $pin]
    if {$mid eq ""} continue
    if {$best eq "" || abs($mid - $group_mean) < abs([midway $best] - $group_mean)} { set best $pin }
  }
  lappend examples $title $best
}
# a slice register nearest the slices' mean
set slice_pins [lmap pin $all_pins { expr {[string match u_slice* [get_full_name $pin]] ? $pin : [continue]} }]
set slice_mids [lmap pin $slice_pins { midway $pin }]
set slice_mean [mean $slice_mids]
set slice_spreads [lmap pin $slice_pins { expr {[arrival $pin max] - [arrival $pin min]} }]
say [format "%-46s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" "slice registers" [llength $slice_mids] $slice_mean \
  [expr {[tcl::mathfunc::min {*}$slice_mids] - $slice_mean}] [expr {[tcl::mathfunc::max {*}$slice_mids] - $slice_mean}] \
  [expr {$slice_mean - $engine_mean}] [expr {$slice_mean - $spine_mean}] [mean $slice_spreads]]
set spine_spreads [lmap pin $spine_pins { expr {[arrival $pin max] - [arrival $pin min]} }]
say [format "%-46s %5d %8.1f %8s %8s %8.1f %8.1f %8.1f" "spine registers" [llength $spine_pins] $spine_mean - - \
  [expr {$spine_mean - $engine_mean}] 0.0 [mean $spine_spreads]]
set best ""
foreach pin $slice_pins {
  if {$best eq "" || abs([midway $pin] - $slice_mean) < abs([midway $best] - $slice_mean)} { set best $pin }
}
lappend examples "slice register" $best

# A clock path stage by stage: every leaf pin in the clock pin's fan-in, in order of arrival.
# A stage is a cell (input to output) or a wire (output to the next input).
proc vt_of {ref} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> suffix]} { return [dict get {SL SLVT L LVT R RVT} $suffix] }
  return "-"
}
proc clock_path {pin} {
  set cell [get_cells -of_objects $pin]
  with_output_to_variable text [list report_checks -path_delay max -to $cell -format full_clock_expanded -digits 1]
  set lines [split $text \n]
  set start [lsearch -glob $lines "*data arrival time*"]
  set rows {}
  foreach line [lrange $lines $start end] {
    if {[string match "*library setup time*" $line] || [string match "*clock reconvergence*" $line] || [string match "*uncertainty*" $line]} break
    if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)} $line -> name]} {
      set item [get_pins -quiet $name]
      if {$item eq ""} { set item [get_ports -quiet $name] }
      if {$item ne ""} { lappend rows [list [arrival $item max] $item] }
    }
  }
  if {![llength $rows] || [get_full_name [lindex $rows end 1]] ne [get_full_name $pin]} {
    say "FAIL no clock path to [get_full_name $pin] in the report"
    incr ::faults
  }
  return $rows
}
foreach {title pin} $examples {
  say "\nclock path of $title: [get_full_name $pin]"
  say [format "  %-10s %-26s %-5s %8s %8s  %s" stage cell vt late early pin]
  set previous ""
  set cells 0
  set wire 0.0
  set cell_delay 0.0
  set classes {}
  foreach row [clock_path $pin] {
    lassign $row late item
    set early [arrival $item min]
    if {[get_property $item is_port]} {
      set ref port
    } else {
      set ref [get_property [get_cells -of_objects $item] ref_name]
    }
    if {$previous ne ""} {
      lassign $previous p_late p_early p_item p_ref
      set stage [expr {$ref eq $p_ref && ![get_property $item is_port] && [get_cells -of_objects $item] eq [get_cells -of_objects $p_item] ? "cell" : "wire"}]
      if {$stage eq "cell"} {
        incr cells
        set cell_delay [expr {$cell_delay + $late - $p_late}]
        dict incr classes "[regsub {_ASAP7_75t_.*$} $ref {}] [vt_of $ref]"
      } else {
        set wire [expr {$wire + $late - $p_late}]
      }
      say [format "  %-10s %-26s %-5s %8.1f %8.1f  %s" "$stage [format %+.1f [expr {$late - $p_late}]]" $ref [vt_of $ref] $late $early [get_full_name $item]]
    } else {
      say [format "  %-10s %-26s %-5s %8.1f %8.1f  %s" start $ref [vt_of $ref] $late $early [get_full_name $item]]
    }
    set previous [list $late $early $item $ref]
  }
  say [format "  %d cells %.1f ps, wire %.1f ps; %s" $cells $cell_delay $wire \
    [join [lmap {class count} $classes { string cat $count " " $class }] ", "]]
}

# the worst path from each input group: setup at the slow corner, hold at the fast one
set side [expr {$corner eq "slow" ? "max" : "min"}]
say "\nworst [expr {$side eq "max" ? "setup" : "hold"}] path from each group of inputs (ps)"
foreach {title direction patterns} $groups {
  if {$direction ne "in"} continue
  set path [find_timing_paths -path_delay $side -from [get_ports $patterns] -group_path_count 1]
  if {![llength $path]} {
    say "FAIL $title: no timed path"
    incr faults
    continue
  }
  say [format "%-46s slack %7.1f  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  with_output_to_variable text [list report_checks -path_delay $side -from [get_ports $patterns] \
    -format full_clock_expanded -digits 1 -fields {slew input_pin}]
  puts $::summary $text
}
# every endpoint of the input groups with its worst slack at this corner
set listing [open $out_dir/port-slacks-$corner-$mode.txt w]
foreach {title direction patterns} $groups {
  if {$direction ne "in"} continue
  foreach path [find_timing_paths -path_delay $side -from [get_ports $patterns] -group_path_count 100000 -endpoint_path_count 1] {
    puts $listing [format "%-14s %9.1f  %s  %s" [lindex [split $patterns] 0] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $listing
close $summary
exit [expr {$faults ? 1 : 0}]
