set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# flat netlist: the top level with every slice linked in
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dcoh

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dcoh_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} {
  puts "FAIL the top level holds [llength $slices] slices, not 8"
  exit 2
}

# parasitics, each slice from the slice's own file
if {$::env(SLICE_SPEF) eq "" || $::env(TOP_SPEF) eq ""} {
  puts "parasitics none"
} else {
  foreach slice $slices { read_spef -path $slice $::env(SLICE_SPEF) }
  read_spef $::env(TOP_SPEF)

  # Only unloaded nets and tie cells' nets may lack parasitics. Any other means that a
  # file does not match its netlist, or that the timer kept one part of a net that
  # crosses a slice edge (the top's wire is then lost), so the nets that are annotated
  # only in part count as well.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach name [lrange [split $text \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
  }
  if {$missing} {
    puts "FAIL $missing loaded nets have no parasitics"
    exit 2
  }
}

# Port budgets follow the tree once it is built. Placed levels have no tree, so their
# clocks stay ideal.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# The slices' SRAMs have a typical view only, so their arcs carry 10% as in the slice's own
# constraints.
set srams [get_lib_cells -quiet */fakeram_*]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# The top level's constraints end the reset and scan exceptions at the slices' pins. A flat
# netlist has no path end at a slice pin, so the same exceptions are set through the pins
# here.
set period [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports rst_n] -through [get_pins u_slice*/rst_n]
if {$period < 10000} {
  set_false_path -setup -through [get_pins u_slice4/scan_in*]
}
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
    -through [get_pins {u_slice0/scan_in*}]
}

if {[info exists load_only]} return

proc owner {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_slice\d+)/} $name -> slice]} { return $slice }
  if {[get_property $pin is_port]} { return [regsub {\[.*} $name ""] }
  return "spine"
}

proc slack_ps {path} { get_property $path slack }

proc path_line {path} {
  format "%9.1f  %-8s  %s -> %s" [slack_ps $path] [get_name [get_property $path endpoint_clock]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# one path a path end, worst first
proc worst_paths {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args]
  lsort -real -command {apply {{a b} { expr {[slack_ps $a] < [slack_ps $b] ? -1 : [slack_ps $a] > [slack_ps $b]}}}} $paths
}

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set summary [open $out_dir/$corner-$mode.txt w]
set listing [open $out_dir/$corner-$mode.paths.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}
set faults 0

say "flat timing, corner $corner, mode $mode, clocks $::env(FLAT_CLOCKS)"

# whole design
foreach side {max min} check {setup hold} {
  set failing [worst_paths $side -slack_max 0]
  set tns [tcl::mathop::+ 0.0 {*}[lmap path $failing { slack_ps $path }]]
  if {[llength $failing]} {
    set wns [slack_ps [lindex $failing 0]]
    incr faults
  } else {
    set wns [slack_ps [lindex [worst_paths $side -group_path_count 1] 0]]
  }
  say [format "%-5s  WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d" $check $wns $tns [llength $failing]]
  foreach path $failing { puts $listing [format "%-24s %s" $check [path_line $path]] }
}

# Hold across each slice's edge, one path to each path end. The ring and clock pins are
# left to the ring list below.
say "\nhold across the slice edges (ps)"
say [format "%-9s %6s %9s %6s %9s" slice in worst out worst]
foreach slice $slices {
  set row [list $slice]
  foreach direction {input output} {
    set pins [get_pins $slice/* -filter "direction == $direction"]
    set pins [lmap pin $pins { expr {[regexp {/(ring_in|ring_out|clk|ring_clk)(\[|$)} [get_full_name $pin]] ? [continue] : $pin} }]
    set paths [worst_paths min -through $pins]
    if {![llength $paths]} {
      say "FAIL no timed path through the ${direction}s of $slice"
      incr faults
      lappend row 0 -
      continue
    }
    lappend row [llength $paths] [format %.1f [slack_ps [lindex $paths 0]]]
    foreach path $paths {
      set other [owner [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
      puts $listing [format "%-8s %-6s %-8s %s" $slice $direction $other [path_line $path]]
    }
  }
  say [format "%-9s %6s %9s %6s %9s" {*}$row]
}

# ring segments: the spine to the first slice, slice to slice, and the last slice back
say "\nhold of the ring segments (ps)"
set hops [dict create]
foreach path [worst_paths min -through [get_pins {u_slice*/ring_in* u_slice*/ring_out*}]] {
  set from [owner [get_property $path startpoint]]
  set to [owner [get_property $path endpoint]]
  if {$from eq $to} continue
  if {![dict exists $hops "$from $to"]} { dict set hops "$from $to" [list 0 [slack_ps $path]] }
  lassign [dict get $hops "$from $to"] count worst
  dict set hops "$from $to" [list [incr count] [expr {min($worst, [slack_ps $path])}]]
  puts $listing [format "%-8s %-6s %-8s %s" ring $from $to [path_line $path]]
}
set left $hops
set from spine
while {[llength [set next [dict filter $left key "$from *"]]]} {
  dict for {hop row} $next {
    say [format "%-20s %4d paths  worst %7.1f" [join $hop " -> "] {*}$row]
    dict unset left $hop
    set from [lindex $hop 1]
  }
}
dict for {hop row} $left {
  say [format "%-20s %4d paths  worst %7.1f" [join $hop " -> "] {*}$row]
}
foreach slice $slices {
  if {![llength [dict filter $hops key "$slice *"]] || ![llength [dict filter $hops key "* $slice"]]} {
    say "FAIL the ring has no timed segment into and out of $slice"
    incr faults
  }
}

# Reset assertion reaches the data ports through the clear of the reset synchronizers,
# which the timer traces only when asked. Every ready and valid must be 0, with its output
# budget, by the second edge of clk after rst_n falls.
if {[string match func* $mode]} {
  say "\nrst_n falling to the readies and valids, two cycles with the output budget (ps)"
  set sta_preset_clear_arcs_enabled 1
  set ports [lmap port [get_ports -filter "direction == output" *] {
    expr {[regexp {_(ready|valid)$} [get_full_name $port]] ? $port : [continue]}
  }]
  if {![llength $ports]} {
    say "FAIL no ready or valid port"
    incr faults
  }
  set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports rst_n] -to $ports
  foreach port $ports {
    set path [find_timing_paths -fall_from [get_ports rst_n] -to $port -path_delay max]
    if {![llength $path]} {
      say [format "%-20s no path from rst_n  FAIL" [get_full_name $port]]
      incr faults
      continue
    }
    set slack [slack_ps $path]
    if {$slack < 0} { incr faults }
    say [format "%-20s arrival %7.1f  slack %7.1f  %s" [get_full_name $port] [get_property $path arrival] $slack \
      [expr {$slack < 0 ? "FAIL" : "PASS"}]]
  }
}

close $listing
if {$faults} {
  say "FAIL flat timing, corner $corner, mode $mode"
  close $summary
  exit 1
}
say "PASS flat timing, corner $corner, mode $mode"
close $summary
