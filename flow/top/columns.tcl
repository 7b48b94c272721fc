# Slice columns and rows: a left margin of about 8 um for the clock trunk and the left-edge port
# buffers, then four slices with channels of at most 12 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster dcoh_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# The slices' M5 and M4 pins must be on their tracks (0.048 um) in R0 and in R180, and each
# slice on the sites (0.054 um) and rows (0.27 um). So columns start on multiples of 0.048
# and 0.054 and repeat at 0.432 um steps, the bottom row sits on the core's lower edge, and
# the top row on the highest row line that is a multiple of 0.048.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set first [expr {$core_left + 0.054 * ceil((8.0 - $core_left) / 0.054)}]
while {abs(fmod($first + 1e-6, 0.048)) > 2e-6} { set first [expr {$first + 0.054}] }
set step [expr {0.432 * floor(($slice_width + 12.0) / 0.432)}]
set channel [expr {$step - $slice_width}]
set column_x [lmap column {0 1 2 3} { expr {$first + $column * $step} }]
set top_row [expr {$core_bottom + 0.27 * floor(($core_top - $slice_height - $core_bottom) / 0.27)}]
while {abs(fmod($top_row + 1e-6, 0.048)) > 2e-6} { set top_row [expr {$top_row - 0.27}] }
set row_y [list $top_row $core_bottom]
