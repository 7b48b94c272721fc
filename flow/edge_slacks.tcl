# Worst setup slack through each data pin of the slice at the slow corner: in the slice's
# own run (EDGE_LEVEL = slice) or in every slice of the flat design (EDGE_LEVEL = flat).
set corner slow
if {$::env(EDGE_LEVEL) eq "flat"} {
  set ::env(FLAT_CLOCKS) propagated
  set load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
  set prefixes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dcoh_slice" *] { string cat [get_full_name $cell] / }]]
} else {
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  read_verilog $::env(SLICE_NETLIST)
  link_design dcoh_slice
  read_spef $::env(SLICE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(EDGE_SDC)
  set_propagated_clock [all_clocks]
  set prefixes {""}
}

set out [open $::env(EDGE_OUT) w]
foreach prefix $prefixes {
  foreach direction {input output} {
    if {$prefix eq ""} {
      set pins [get_ports -filter "direction == $direction" *]
    } else {
      set pins [get_pins $prefix* -filter "direction == $direction"]
    }
    foreach pin $pins {
      set name [string range [get_full_name $pin] [string length $prefix] end]
      if {[regexp {^(clk|ring_.*|scan_.*|rst_n|slice_id.*)$} $name]} continue
      set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $out [format "%-10s %-6s %-24s %s" [expr {$prefix eq "" ? "slice" : [string trimright $prefix /]}] $direction $name $slack]
    }
  }
}
close $out
