set block [ord::get_db_block]

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}

# the left and right ends of the row at a point
proc row_at {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
      return [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  error "clock tree: no row at $x $y"
}

# the centre line of the row nearest a point, of those that reach its x
proc nearest_row {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax]} continue
    set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$best eq "" || abs($centre - $y) < abs($best - $y)} { set best $centre }
  }
  return $best
}

proc sta_pins {iterms} {
  lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

# one buffer before the given loads, or after the net's driver; returns its output net
proc add_buffer {name cell location args} {
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $name {*}$args]]
  lappend ::clock_tree_cells $inst
  [$inst findITerm Y] getNet
}

# the slices, in name order, and their clock pins
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcoh_slice"} { lappend slices [list [$inst getName] $inst] }
}
set slices [lmap item [lsort -dictionary -index 0 $slices] { lindex $item 1 }]

# Columns from the pins' x; each has one slice above the spine and one below.
set columns [lsort -real -unique [lmap inst $slices { format %.3f [lindex [pin_xy [$inst findITerm clk]] 0] }]]
set pin_rows [lsort -real -unique [lmap inst $slices { format %.3f [lindex [pin_xy [$inst findITerm clk]] 1] }]]
if {[llength $columns] != 4 || [llength $pin_rows] != 2} {
  error "clock tree: expected four columns and two rows of slice clock pins, found $columns and $pin_rows"
}
lassign $pin_rows lower_pin upper_pin
set spine_y [expr {($lower_pin + $upper_pin) / 2}]
set root_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set branch_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
  [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]

proc column_of {x columns} {
  set best 0
  for {set index 1} {$index < [llength $columns]} {incr index} {
    if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $best])} { set best $index }
  }
  return $best
}

# sinks of the main clock: each slice pin, and the spine's registers and gates by column
set clock_net [$block findNet clk]
set slice_pin {}
set spine_sinks {{} {} {} {}}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [pin_xy $iterm] x y
  if {[[$inst getMaster] getName] eq "dcoh_slice"} {
    dict set slice_pin [column_of $x $columns] [expr {$y > $spine_y ? "upper" : "lower"}] $iterm
  } else {
    lset spine_sinks [column_of $x $columns] end+1 $iterm
  }
}

set ::clock_tree_cells {}

# Trunk: up the left margin to the spine's centre line, then along it to the root, with
# buffers at equal steps from the port. It keeps to the middle of the margin's rows.
set port [[$block findBTerm clk] getBBox]
set port_x [microns [expr {([$port xMin] + [$port xMax]) / 2}]]
set port_y [microns [expr {([$port yMin] + [$port yMax]) / 2}]]
set core [$block getCoreArea]
lassign [row_at [expr {max($port_x, [microns [$core xMin]])}] [expr {max($port_y, [microns [$core yMin]])}]] \
  margin_left margin_right
set margin_x [expr {($margin_left + $margin_right) / 2}]
set rise [expr {$spine_y - $port_y}]
set length [expr {$rise + $root_x - $margin_x}]
set steps [expr {int(ceil($length / $::env(CLOCK_TRUNK_STEP)))}]
set net $clock_net
for {set index 0} {$index < $steps} {incr index} {
  set distance [expr {$index * $length / $steps}]
  if {$distance <= $rise} {
    set location [list $margin_x [expr {$port_y + $distance}]]
  } else {
    set location [list [expr {$margin_x + $distance - $rise}] $spine_y]
  }
  set net [add_buffer clk_trunk_$index $::env(CLOCK_TRUNK_CELL) $location -net [$net getName]]
}
add_buffer clk_root $::env(CLOCK_ROOT_CELL) [list $root_x $spine_y] -net [$net getName]

# H-tree: the root feeds one branch point for each half, each of those the centres of its
# two columns, and each column centre three taps. Taps of the slices stand in the row
# nearest the pin, straight across from it.
set spine_taps {}
foreach half {0 1} {
  set half_columns [list [expr {2 * $half}] [expr {2 * $half + 1}]]
  set loads {}
  foreach column $half_columns {
    lappend loads [dict get $slice_pin $column upper] [dict get $slice_pin $column lower] {*}[lindex $spine_sinks $column]
  }
  add_buffer clk_branch_$half $::env(CLOCK_TREE_CELL) [list [lindex $branch_x $half] $spine_y] \
    -load_pins [sta_pins $loads]
  foreach column $half_columns {
    set x [lindex $columns $column]
    set upper [dict get $slice_pin $column upper]
    set lower [dict get $slice_pin $column lower]
    set spine [lindex $spine_sinks $column]
    add_buffer clk_column_$column $::env(CLOCK_TREE_CELL) [list [expr {$x - 2.0}] $spine_y] \
      -load_pins [sta_pins [list $upper $lower {*}$spine]]
    add_buffer clk_tap_[[$upper getInst] getName] $::env(CLOCK_TAP_CELL) \
      [list $x [nearest_row $x $upper_pin]] -load_pins [sta_pins [list $upper]]
    add_buffer clk_tap_[[$lower getInst] getName] $::env(CLOCK_TAP_CELL) \
      [list $x [nearest_row $x $lower_pin]] -load_pins [sta_pins [list $lower]]
    if {[llength $spine]} {
      dict set spine_taps $column [add_buffer clk_tap_spine$column $::env(CLOCK_TAP_CELL) \
        [list [expr {$x + 2.0}] $spine_y] -load_pins [sta_pins $spine]]
    }
  }
}

# Trunk and H-tree keep double spacing, and the later steps leave them alone. Their width
# stays the least: the width tables of M2 to M7 have no width between that and five times
# it, and the router draws a rule of double width at the least width without its spacing.
# The spine taps' own nets join the tree below them.
set clock_tree_nets [list [[$block findBTerm clk] getNet]]
foreach inst $::clock_tree_cells {
  set net [[$inst findITerm Y] getNet]
  if {$net ni [dict values $spine_taps]} { lappend clock_tree_nets $net }
}
create_ndr -name clock_trunk -spacing *2
foreach net $clock_tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [lmap inst $::clock_tree_cells { $inst getName }]
set_dont_touch [lmap net $clock_tree_nets { $net getName }]
