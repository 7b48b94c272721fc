# Spare-cell islands for metal-only ECOs, placed once the cells have their global places.
# Every cell gets an island within SPARE_DISTANCE, and the cells of the busy units one
# within SPARE_DENSE_DISTANCE. Islands are laid out that much closer than the limit, since
# repair and legalization still move cells.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set reach [expr {$::env(SPARE_DISTANCE) - $::env(SPARE_PLACE_MARGIN)}]
set dense_reach [expr {$::env(SPARE_DENSE_DISTANCE) - $::env(SPARE_PLACE_MARGIN)}]
# The flop takes the registers' flavour, which repair gave it anyway while it was free.
set island_cells {
  inv INVx2_ASAP7_75t_L 2 buf BUFx2_ASAP7_75t_L 1 nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2 and2 AND2x2_ASAP7_75t_L 1 or2 OR2x2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1 oai21 OAI21x1_ASAP7_75t_L 1 aoi22 AOI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1 dff SDFHx1_ASAP7_75t_R 1
}

# cells and macros
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set cells {}
set dense {}
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - 5}] [expr {[$box yMin] / double($dbu) - 3}] \
      [expr {[$box xMax] / double($dbu) + 3}] [expr {[$box yMax] / double($dbu) + 3}]]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend cells $point
  foreach unit $::env(SPARE_DENSE_UNITS) {
    if {[string match "$unit.*" [$inst getName]]} {
      lappend dense $point
      break
    }
  }
}

# An island's corner goes outside every macro's halo and inside the core. The island is
# about 3.5 um wide and two rows high.
proc island_site {x y} {
  upvar 1 keepouts keepouts core_box core_box
  lassign $core_box left bottom right top
  set x [expr {min(max($x - 1.75, $left + 1), $right - 5)}]
  set y [expr {min(max($y - 0.27, $bottom + 1), $top - 2)}]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
    set best [lindex [lsort -real -index 2 [lmap move $moves { list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] }]] 0]
    set x [expr {$x + [lindex $best 0]}]
    set y [expr {$y + [lindex $best 1]}]
  }
  list $x $y
}

# A raster of islands at the pitch that covers a square, then one more island at each cell
# left out of reach, in row order.
set islands {}
proc cover {points radius} {
  upvar 1 islands islands keepouts keepouts core_box core_box
  foreach point $points {
    lassign $point x y
    set near 0
    foreach island $islands {
      lassign $island ix iy
      if {hypot($ix + 1.75 - $x, $iy + 0.27 - $y) <= $radius} {
        set near 1
        break
      }
    }
    if {!$near} { lappend islands [island_site $x $y] }
  }
}

lassign $core_box left bottom right top
set pitch [expr {$reach * sqrt(2)}]
set raster {}
for {set y [expr {$bottom + $pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$left + $pitch / 2}]} {$x < $right} {set x [expr {$x + $pitch}]} {
    foreach point $cells {
      if {abs([lindex $point 0] - $x) <= $reach && abs([lindex $point 1] - $y) <= $reach} {
        lappend islands [island_site $x $y]
        break
      }
    }
  }
}
cover [lsort -real -index 1 [lsort -real -index 0 $cells]] $reach
cover [lsort -real -index 1 [lsort -real -index 0 $dense]] $dense_reach

# Inputs are tied low by the island's own tie cell, outputs stay open, and the gates and
# tie cells are kept from repair. The flop is left free, since the tree builder stops at a
# dont_touch register.
set count 0
foreach island $islands {
  lassign $island x y
  set name [format "spare_i%02d" $count]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tielo]
  set low [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind cell copies} $island_cells {
    for {set index 0} {$index < $copies} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_${kind}_$index]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { $pin connect $low }
      }
      lappend members $inst
    }
  }
  set row 0
  set offset 0.0
  foreach inst $members {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$row == 0 && $offset + $width > 3.5} {
      set row 1
      set offset 0.0
    }
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round(($y + 0.27 * $row) * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $width}]
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  incr count
}
global_connect
puts "spares: $count islands of [expr {[llength $island_cells] / 3}] kinds, [expr {$count * 14}] spare cells and $count tie cells"
