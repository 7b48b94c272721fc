# One corner a session, since a view written with several corners loaded takes the slow
# clock-to-output at every corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed slice is timed on its extracted parasitics and its built tree, so the port
# budgets count from the mean clock arrival. A placed slice has ideal clocks.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/dcoh_slice_views.sdc
if {![file exists $spef]} {
  estimate_parasitics -placement
}

# Supply pins: each M5 strap is cut into one pin shape around each height at which the top
# level's M6 crosses it, with the cuts halfway between two crossings of the same rail. The
# top's drop analysis draws a hardened block's current at the middle of each of its pin
# shapes, so whole straps as pins would feed the slice from its middle row alone.
set crossings [dict create VDD {} VSS {}]
set sources [open $::env(PROJECT_ROOT)/signoff/dcoh_slice.sources.toml]
foreach line [split [read $sources] \n] {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} {
    continue
  }
  if {[regexp {^\s*\["M5", [-0-9.]+, ([-0-9.]+)\]} $line -> height]} {
    dict lappend crossings $net $height
  }
}
close $sources

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {net heights} $crossings {
  set heights [lsort -real -unique $heights]
  set cuts {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    lappend cuts [expr {round(($low + $high) / 2.0 * $dbu)}]
  }
  set bterm [$block findBTerm $net]
  set straps {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
  foreach strap $straps {
    lassign $strap layer x1 y1 x2 y2
    set pin [odb::dbBPin_create $bterm]
    set bottom $y1
    foreach cut [concat $cuts $y2] {
      set top [expr {min($cut, $y2)}]
      if {$top > $bottom} {
        odb::dbBox_create $pin $layer $x1 $bottom $x2 $top
        set bottom $top
      }
    }
    $pin setPlacementStatus FIRM
  }
}

set corner $::env(CORNERS)
set lib_file $::env(VIEWS_DIR)/dcoh_slice_$corner.lib
write_timing_model -library_name dcoh_slice_$corner $lib_file

source $::env(PROJECT_ROOT)/flow/least_period.tcl
set_least_periods $lib_file {clk ring_clk}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/dcoh_slice.lef
}

# The view's clock tree paths give the earliest and the latest register, not their mean,
# which the top level's tree balances the spine against. The mean latency of the
# registers, late and early, is written beside the view for a range of slews at clk.
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend registers $pin }
}
set latency [open $::env(VIEWS_DIR)/dcoh_slice_clock_$corner.txt w]
foreach slew {5 10 20 40 80} {
  set_input_transition $slew [get_ports clk]
  set late [lmap pin $registers { get_property $pin arrival_max_rise }]
  set early [lmap pin $registers { get_property $pin arrival_min_rise }]
  puts $latency [format "slew %d late %.2f early %.2f registers %d" $slew \
    [expr {[tcl::mathop::+ {*}$late] / max(1, [llength $late])}] \
    [expr {[tcl::mathop::+ {*}$early] / max(1, [llength $early])}] [llength $registers]]
}
close $latency
