# Each SRAM gets a strong clock buffer of its own, fed from two levels above the nearest
# leaf buffer of the ungated tree and placed beside that leaf, so that the SRAM is clocked
# with the registers and not from a separate macro tree. The filter SRAMs are about 90 um from the nearest
# ungated leaf, since the registers around them are gated, and the strong buffer drives
# that wire.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return 0 }
    if {![regexp {^(BUF|CLKBUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

set block [ord::get_db_block]

# leaf buffers of the ungated tree: buffers whose output drives register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set driver [$pin getInst]
    if {[regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]] && [ungated [[$driver findITerm A] getNet]]} {
      dict set leaves [$driver getName] $driver
    }
  }
}

set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach sram_pin $::sram_clock_pins {
  lassign [$sram_pin getAvgXY] found sram_x sram_y
  set best ""
  set best_distance 1e18
  foreach leaf [dict values $leaves] {
    lassign [[$leaf findITerm A] getAvgXY] found x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set sram [$sram_pin getInst]
  set buffer [odb::dbInst_create $block $strong "clkbuf_sram_[incr count]"]
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clknet_sram_$count"]
  $output setSigType CLOCK
  set source [[$best findITerm A] getNet]
  foreach pin [$source getITerms] {
    if {[$pin isOutputSignal]} { set source [[[$pin getInst] findITerm A] getNet] }
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $sram_pin connect $output
  puts "sram clock: [$sram getName] from two levels above [$best getName], [expr {$best_distance / 1000.0}] um away"
}
global_connect
