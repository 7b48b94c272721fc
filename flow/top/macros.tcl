source [file join [file dirname [info script]] columns.tcl]

# the slices in name order, u_slice0 to u_slice7
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} { lappend slices [list [$inst getName] $inst] }
}
set slices [lmap item [lsort -dictionary -index 0 $slices] { lindex $item 1 }]

# Slice i stands in column i mod 4. Slices 0 to 3 form the top row in R0, with their pin
# edge down towards the spine; slices 4 to 7 form the bottom row in R180, pin edge up.
set index 0
foreach inst $slices {
  set x [lindex $column_x [expr {$index % 4}]]
  set y [lindex $row_y [expr {$index / 4}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$index < 4 ? "R0" : "R180"}]
  $inst setPlacementStatus FIRM
  incr index
}
