set hooks [file dirname [info script]]
source $hooks/balance.tcl
set_dont_touch [dict keys $::skew_groups]

# Port budgets count from the mean arrival at the registers, which the constraints read
# once the tree exists.
set ::clock_tree_built 1
set port_margin [dict create setup $::env(PORT_SETUP_MARGIN) hold $::env(PORT_HOLD_MARGIN)]
source $::env(LEVEL_SDC)

# The slice signs off against an outside budget for each interface, and its own slack at
# a pin is what the spine may not take. A path to a slice input or from a slice output gets
# that much less time, and 10 ps more for the sign-off's extraction.
set edges [open $::env(SLICE_EDGES)]
foreach line [split [read $edges] "\n"] {
  if {[llength $line] != 4} continue
  lassign $line owner direction pin slack
  if {$slack eq "none" || $slack <= 0} continue
  set pins [get_pins -quiet u_slice*/$pin]
  if {![llength $pins]} continue
  if {$direction eq "output"} {
    set_max_delay [expr {$clk_period - $slack - 10}] -through $pins
  } else {
    set_max_delay [expr {$clk_period - $slack - 10}] -to $pins
  }
}
close $edges
set ::clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt
source $hooks/clock_report.tcl

# Hold is repaired on the global routes, whose estimates are closer to the final wires.
estimate_parasitics -placement
repair_timing_helper -setup

# Setup repair can put an inverter in place of an input port's own buffer. Such a port gets
# a buffer again, since every port must meet a buffer first.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set outer [$bterm getNet]
  if {$outer eq "NULL" || [$outer getSigType] eq "CLOCK"} continue
  set pins [$outer getITerms]
  if {![llength $pins]} continue
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
  if {[lsearch -exact [lmap pin $pins { [[$pin getInst] getMaster] isBlock }] 1] >= 0} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_buffer_${name}_net"]
  foreach pin $pins {
    $pin disconnect
    $pin connect $inner
  }
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "port buffer again: [$bterm getName]"
}

# The routed design's hold repair took a port's buffer away, so every input's own buffer
# is kept from here on, as in the slice.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set outer [$bterm getNet]
  if {$outer eq "NULL"} continue
  set pins [$outer getITerms]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    set_dont_touch [[[lindex $pins 0] getInst] getName]
  }
}
global_connect
detailed_placement

# spare flops, free for the tree builder until now
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_dff_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
