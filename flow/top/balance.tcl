set block [ord::get_db_block]

# The slice's registers see its clock pin plus the latency that its view gives for the
# slew at the pin, between its shortest and longest clock tree paths.
proc view_latency {corner slew} {
  set file $::env(SLICE_VIEWS)/dcoh_slice_$corner.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set latency {}
  foreach kind {min max} {
    set arc [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$start < 0 || $arc < 0 || ($end > 0 && $arc > $end)
        || ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "clock balance: no ${kind}_clock_tree_path on clk in $file"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      set value [lindex $values 0]
    } else {
      set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
      regexp $pattern $text -> index
      set value [interpolate [split $index ,] $values $slew]
    }
    lappend latency $value
  }
  return $latency
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# register clock pins and clock gates below a net, through buffers only
proc tree_below {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_gate $inst]} {
        lappend gates $inst
      } else {
        lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  list $registers $gates
}

# mean clock arrival: late at the slow corner, early at the fast one
proc mean_arrival {pins corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin $property]}] }
  expr {$sum / [llength $pins]}
}

# earliest and latest arrival at the slices' registers
proc slice_window {corner} {
  set pins [get_pins [lmap name $::slice_names { string cat $name /clk }]]
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set slews [lmap pin $pins { get_property $pin slew_${side}_rise }]
  set slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  set pin_arrival [mean_arrival $pins $corner]
  lmap latency [view_latency $corner $slew] { expr {$pin_arrival + $latency} }
}

# mean arrival at the slices' registers: their pins' mean and the registers' mean latency
# at the pins' mean slew, from the table that the view step writes, late at the slow
# corner and early at the fast one
proc slice_arrival {corner} {
  set file $::env(SLICE_VIEWS)/dcoh_slice_clock_$corner.txt
  set channel [open $file]
  set slews {}
  set latencies {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^slew ([0-9.]+) late ([-0-9.]+) early ([-0-9.]+)} $line -> slew late early]} {
      lappend slews $slew
      lappend latencies [expr {$corner eq "slow" ? $late : $early}]
    }
  }
  close $channel
  if {[llength $slews] < 2} { error "clock balance: no register latency table in $file" }
  set pins [get_pins [lmap name $::slice_names { string cat $name /clk }]]
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set slew [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin slew_${side}_rise }]] / [llength $pins]}]
  expr {[mean_arrival $pins $corner] + [interpolate $slews $latencies $slew]}
}

set ::slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcoh_slice"} { lappend ::slice_names [$inst getName] }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

# hold slack at the fast corner of every path between a slice and the spine, by endpoint
proc read_boundary {} {
  set slices [get_cells -filter "ref_name == dcoh_slice" *]
  set ::boundary {}
  foreach {from to} [list $slices [all_registers -data_pins] {} [get_pins -of_objects $slices -filter "direction == input"]] {
    set ends [find_timing_paths -path_delay min -scenes fast {*}[expr {[llength $from] ? [list -from $from] : {}}] \
      -to $to -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $::boundary $pin] || $slack < [dict get $::boundary $pin]} { dict set ::boundary $pin $slack }
    }
  }
}

proc worst_hold {pins} {
  set slacks [lmap pin $pins { expr {[dict exists $::boundary [get_full_name $pin]] ? [dict get $::boundary [get_full_name $pin]] : [continue]} }]
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}
}

# Balancing units: the registers of each group, padded ahead of the group buffer, and the
# registers behind each gate of a group, padded at the gate. A pad drives one pin, so that
# each adds about CLOCK_PAD_STEP: a pad on the group buffer's output net drove the group's
# whole tree, and one such pad added 115 ps where 16 were planned. A boundary unit also
# keeps the pins where its hold against the slices is read: the data pins of registers
# that capture slice outputs, and the slice pins that launching registers drive.
set units {}
set spine_taps {}
dict for {name kind} $::skew_groups {
  set buffer [$block findInst $name]
  regexp {^clk_spine(\d+)_} $name -> column
  dict set spine_taps $column [driver_of [[$buffer findITerm A] getNet]]
  set output [[$buffer findITerm Y] getNet]
  lassign [tree_below $output] registers gates
  set members {}
  if {[llength $registers]} {
    lappend members [list $name ahead [lrange [$buffer getLocation] 0 1] $registers]
  }
  foreach gate $gates {
    lassign [tree_below [[$gate findITerm GCLK] getNet]] registers
    if {![llength $registers]} continue
    lappend members [list [$gate getName] [list -load_pins [get_pins [$gate getName]/CLK]] \
      [lrange [$gate getLocation] 0 1] $registers]
  }
  foreach member $members {
    lassign $member unit_name pad location registers
    set checks {}
    foreach pin $registers {
      set inst [$pin instance]
      if {$kind eq "early"} {
        lappend checks {*}[get_pins -of_objects $inst -filter "name == D"]
      } elseif {$kind eq "late"} {
        foreach end [get_fanout -from [get_pins -of_objects $inst -filter "direction == output"] -endpoints_only] {
          if {![$end is_top_level_port] && [get_property [$end instance] ref_name] eq "dcoh_slice"} { lappend checks $end }
        }
      }
    }
    lappend units [dict create name $unit_name kind $kind column $column pad $pad location $location \
      registers $registers checks $checks]
  }
}

# How many pads a unit may still take. Normal registers meet the slices' registers at the
# slow corner. Registers that capture slice outputs stop short of that while their hold at
# the fast corner stays above CLOCK_BOUNDARY_HOLD, and those that launch slice inputs go on
# until it is reached. Neither goes further than CLOCK_SKEW_ALLOWANCE beyond the slices'
# earliest or latest register, since that much of the skew is all they are given.
proc need {unit} {
  expr {([slice_arrival slow] - [mean_arrival [dict get $unit registers] slow]) / $::step(slow)}
}

proc allowance {unit} {
  set pads [expr {int(round([need $unit]))}]
  if {![llength [dict get $unit checks]]} { return $pads }
  set spare [expr {([worst_hold [dict get $unit checks]] - $::env(CLOCK_BOUNDARY_HOLD)) / $::step(fast)}]
  lassign [slice_window slow] earliest latest
  set arrival [mean_arrival [dict get $unit registers] slow]
  if {[dict get $unit kind] eq "early"} {
    set fewest [expr {int(ceil(($earliest - $::env(CLOCK_SKEW_ALLOWANCE) - $arrival) / $::step(slow)))}]
    return [expr {max(min($pads, int(floor($spare))), $fewest)}]
  }
  set most [expr {int(floor(($latest + $::env(CLOCK_SKEW_ALLOWANCE) - $arrival) / $::step(slow)))}]
  expr {min(max($pads, int(ceil(-$spare))), $most)}
}

proc add_pad {location args} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -buffer_name clk_pad -net_name clk_pad \
    -location [lmap value $location { expr {$value / double($dbu)} }] {*}$args]
  lappend ::pads [get_full_name $inst]
}

# a pad ahead of a hand-placed buffer, whose input net stays untouched otherwise
proc pad_ahead {inst} {
  set names [list [$inst getName] [[[$inst findITerm A] getNet] getName]]
  unset_dont_touch $names
  add_pad [lrange [$inst getLocation] 0 1] -load_pins [get_pins [$inst getName]/A]
  set_dont_touch $names
}

# Arrivals are read on global routes, which foretell the routed tree far closer than the
# placement does. Each round of pads is routed incrementally.
proc estimate {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

global_route
global_route -start_incremental
estimate
set ::pads {}

# A pad is worth CLOCK_PAD_STEP at the slow corner and less at the fast one, in the ratio
# of the two corners' arrivals at the slices.
set slice_pins [get_pins [lmap name $::slice_names { string cat $name /clk }]]
set ::step(slow) $::env(CLOCK_PAD_STEP)
set ::step(fast) [expr {$::step(slow) * [mean_arrival $slice_pins fast] / [mean_arrival $slice_pins slow]}]

# Where the spine's own tree is deeper than the slices', so that normal registers come
# after the slices' latest register, the slices are delayed ahead of their taps, all alike.
set slice_taps [lmap name $::slice_names { driver_of [[[$block findInst $name] findITerm clk] getNet] }]
set slice_pads 0
for {set pass 0} {$pass < 10} {incr pass} {
  set late 0
  set latest [lindex [slice_window slow] 1]
  foreach unit $units {
    if {[dict get $unit kind] eq "normal" && [mean_arrival [dict get $unit registers] slow] > $latest} { set late 1 }
  }
  if {!$late} break
  foreach tap $slice_taps { pad_ahead $tap }
  incr slice_pads
  estimate
}

# Delay that every unit of a column can take goes ahead of its spine tap, so that the
# registers of one column share it.
for {set pass 0} {$pass < 10} {incr pass} {
  read_boundary
  set fewest {}
  foreach unit $units {
    set pads [expr {max(0, min(int(floor([need $unit])), [allowance $unit]))}]
    set column [dict get $unit column]
    if {![dict exists $fewest $column] || $pads < [dict get $fewest $column]} { dict set fewest $column $pads }
  }
  if {![tcl::mathop::+ {*}[dict values $fewest]]} break
  dict for {column pads} $fewest {
    for {set index 0} {$index < $pads} {incr index} { pad_ahead [dict get $spine_taps $column] }
  }
  estimate
}

for {set pass 0} {$pass < 20} {incr pass} {
  read_boundary
  set added 0
  foreach unit $units {
    if {[allowance $unit] > 0} {
      if {[dict get $unit pad] eq "ahead"} {
        pad_ahead [$block findInst [dict get $unit name]]
      } else {
        add_pad [dict get $unit location] {*}[dict get $unit pad]
      }
      incr added
    }
  }
  if {!$added} break
  estimate
}
global_route -end_incremental
estimate_parasitics -global_routing
set_dont_touch $::pads
read_boundary

puts [format "clock balance: slice registers at %.1f to %.1f ps slow, %.1f to %.1f ps fast" {*}[slice_window slow] {*}[slice_window fast]]
puts "clock balance: [llength $::pads] pad buffers, $slice_pads ahead of each slice tap"
foreach unit $units {
  set offset [expr {[mean_arrival [dict get $unit registers] slow] - [slice_arrival slow]}]
  set hold [expr {[llength [dict get $unit checks]] ? [format %.1f [worst_hold [dict get $unit checks]]] : "-"}]
  puts [format "clock balance: %-44s %-6s %4d registers, %6.1f ps from the slices, boundary hold %s ps" \
    [dict get $unit name] [dict get $unit kind] [llength [dict get $unit registers]] $offset $hold]
}
