source $::env(PROJECT_ROOT)/flow/cts_sram.tcl

# Clock nets above the leaves route with double spacing. Nets into registers, gates and
# SRAMs keep the default rule, so that the rows keep their tracks.
create_ndr -name clock_double -spacing *2
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? [$pin getInst] : [continue]} }]
  if {[llength $loads] && [llength [lmap inst $loads { expr {[is_clock_buffer $inst] ? [continue] : $inst} }]] == 0} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}

# Port budgets count from the mean clock arrival at the registers, which the constraints read
# once the tree exists.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# Hold at the SRAM inputs read 16 ps worse after extraction than at the tree, so repair
# keeps 20 ps more there.
set_clock_uncertainty -hold 30 [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]

# Setup repair removes buffers in its way, and with the gates' enables reworked it took
# those of the scan inputs too. Every input must meet a buffer first, so each input's own
# buffer is kept.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set_dont_touch [[[lindex $loads 0] getInst] getName]
  }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# spare flops, free for the tree builder until now
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_dff_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
