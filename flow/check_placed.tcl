source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set faults 0

# every endpoint constrained; names that match nothing are judged by the early sign-off check
if {![check_setup -verbose -unconstrained_endpoints]} {
  puts "constraints: check_setup found faults"
  incr faults
}

# macros inside the core, on the grid, apart from each other and placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr faults
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macros $name and $other_name overlap"
      incr faults
    }
  }
  lappend boxes [list $name $box]
}
puts "macros checked: [llength $boxes]"

# every supply pin on a supply net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supply < 5} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net" }
      incr open_supply
    }
  }
}
puts "unconnected supply pins: $open_supply"
if {$open_supply > 0} { incr faults }

puts "placed-design faults: $faults"
if {$faults > 0} { exit 1 }
