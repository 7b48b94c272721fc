# worst setup slack into the tracker at one corner, on the sign-off extraction
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
link_design dcoh_slice
read_spef $::env(SLICE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/dcoh_slice_func.sdc
set_propagated_clock [all_clocks]

set srams [get_lib_cells -quiet */fakeram_*]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

set out [open $::env(WAKE_REPORT) w]
foreach {group pattern} {state u_tracker.state* wait_target u_tracker.wait_target* late u_tracker.late_* tracker u_tracker.*} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && name == D"]
  if {![llength $pins]} {
    puts $out "$group: no register"
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  puts $out [format "%s: %d registers, worst setup slack %.1f ps at %s" $group [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $out
report_checks -to [get_pins -of_objects [get_cells u_tracker.state*] -filter "name == D"] -path_delay max -format full_clock_expanded
