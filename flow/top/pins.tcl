source [file join [file dirname [info script]] columns.tcl]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# ports in bit order for each pattern, each port once
proc ports {patterns} {
  global placed
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![info exists placed($name)]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
        set placed($name) 1
      }
    }
    foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
  }
  return $found
}

# A row of pins along an edge, centred on a point of it and 0.128 um apart. The edge is
# given as the axis that the row runs along and the fixed coordinate across it.
proc place_row {names axis fixed centre layer} {
  set step 0.128
  set position [expr {$centre - $step * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    set location [expr {$axis eq "x" ? [list $position $fixed] : [list $fixed $position]}]
    if {$name ne ""} {
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# the centres of the three channels between the columns
set channels [lmap column {0 1 2} { expr {[lindex $column_x $column] + $slice_width + $channel / 2} }]

# The main clock enters at the lower-left corner, below the trunk in the left margin.
place_pin -pin_name clk -layer M6 -location {0 1.5} -force_to_die_boundary

# Host link, ring, scan and resets on the left edge on M6, centred on the spine, where
# host ingress and the ring controller sit.
set spine [expr {($core_bottom + $slice_height + $top_row) / 2}]
place_row [list \
  {*}[ports {host_req_valid host_req_ready host_req_data* host_rsp_valid host_rsp_ready host_rsp_data*}] {} \
  {*}[ports {host_bisnp_valid host_bisnp_ready host_bisnp_data* host_birsp_valid host_birsp_ready host_birsp_data*}] {} \
  {*}[ports {rst_n ring_rst_n ring_clk ring_in* ring_out*}] {} \
  {*}[ports {scan_en scan_mode scan_in* scan_out*}]] y 0 $spine M6

# Device requests and completions on the top edge over the channel between columns 1
# and 2, memory ports on the bottom edge between columns 0 and 1 and between 2 and 3.
place_row [ports {dev_req_valid dev_req_ready dev_req_data* dev_cpl_valid dev_cpl_ready dev_cpl_data*}] x $height [lindex $channels 1] M7
place_row [ports {mem0_req_valid mem0_req_ready mem0_req_data*}] x 0 [lindex $channels 0] M7
place_row [ports {mem1_req_valid mem1_req_ready mem1_req_data*}] x 0 [lindex $channels 2] M7
