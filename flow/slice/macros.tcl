set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# SRAM instances by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The filter SRAMs stand flush with the top edge in two facing pairs. The left SRAM of
# each pair is mirrored, so that both pin edges (the left edge in R0) face the channel.
set filters [macros_of fakeram_256x128]
set master [[lindex $filters 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel 20.0
set pair [expr {2 * $sram_width + $channel}]
# place_macro moves a macro up onto the M4 track grid (0.048 um), so the row of SRAMs
# starts on the grid line below the core's top less their height
set y [expr {0.048 * floor(($top - $sram_height) / 0.048 + 1e-6)}]
foreach inst $filters x [list $left [expr {$left + $sram_width + $channel}] \
    [expr {$right - $pair}] [expr {$right - $sram_width}]] orient {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# The bias SRAM stands at the right edge, its pins facing the logic, 40 rows above the
# pin edge, which leaves full rows below it for the port registers.
set bias [lindex [macros_of fakeram_256x64] 0]
set bias_width [expr {[[$bias getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$bias getName] -location [list [expr {$right - $bias_width}] [expr {$bottom + 10.8}]] -orientation R0

foreach inst [concat $filters $bias] { $inst setPlacementStatus FIRM }
