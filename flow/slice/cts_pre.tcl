# clock wires at the resistance of M5; the nets above the leaves route on M4 and M5
set_wire_rc -clock -layer M5
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# settings of the layout tool itself, where the make include names a file of them
if {[info exists ::env(SLICE_LAYOUT_SETTINGS)]} {
  source $::env(SLICE_LAYOUT_SETTINGS)
}

source $::env(PROJECT_ROOT)/flow/clock_gates.tcl

# The SRAMs leave the clock net while the tree is built, or the builder gives them a
# macro tree of their own that clocks them well before the registers. They go back on
# the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
