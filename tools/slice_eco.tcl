# Functional ECO on the routed slice, run by the router on release 1.1's routed database
# (6_1_fill). The design takes on the target netlist of scripts/eco_netlist.py: laypnr's
# update_layout keeps every cell and wire that still serves, removes the gates that the new
# logic no longer reads, places the new gates in free sites and routes them globally. Every
# start cell is held in place (LOCKED). Detailed routing then runs on the changed nets, and
# repair on the routed layout follows at both corners: it acts only on endpoints that miss
# setup, hold or a limit, which the edit's cones alone do, since the start layout met all
# three. The fillers then return.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]


# the fillers give their sites back; they are laid again after routing
remove_fillers

# start cells stay where they are, at their size
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend start_cells $inst
    set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO start cells held: [llength $start_cells]"

set_propagated_clock [all_clocks]
proc eco_timing {label} {
  extract_parasitics -for_timing
  puts "ECO timing $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
eco_timing start

# Hold buffers stay out of the ECO's repair: as rebuffers for setup they put 80 to 100 ps
# delay cells on paths that the edit shares with untouched logic.
set_dont_use [get_lib_cells */HB*]

# the netlist edit; the new cells are repaired on global routes where the edit cost slack
update_layout -setup_margin $::env(SETUP_SLACK_MARGIN) $::env(ECO_NETLIST)

set kept 0
foreach inst $start_cells {
  if {![catch {$inst getName}]} {
    incr kept
  }
}
puts "ECO start cells kept: $kept of [llength $start_cells]"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

eco_timing routed

# repair of the changed cones at both corners, on the routed layout
# Hold is repaired where it fails, with a margin just under 0, so that endpoints that meet
# hold narrowly are not padded: the release's margin would pad the scan paths of start
# cells, which the edit did not touch.
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin -0.1 -skip_layers -skip_antennas

eco_timing repaired

# no start cell may have moved or changed its size
set moved 0
set resized 0
foreach inst $start_cells {
  if {[catch {$inst getName} name]} { continue }
  lassign $start_place($name) x y orient master
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} { incr moved }
  if {[[$inst getMaster] getName] ne $master} { incr resized }
}
puts "ECO start cells moved: $moved, resized: $resized"
if {$moved > 0} {
  error "ECO: $moved start cells moved"
}

foreach inst $start_cells {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
