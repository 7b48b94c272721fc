# Spine registers at the slice boundary, found from the slices' data pins. Ring pins run on
# ring_clk and scan hops are timed at the shift period, so neither takes part.
set capture {}
set launch {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[regexp {^(clk|ring_.*|scan_.*)$} $port]} continue
    set pin [get_pins [$slice getName]/$port]
    if {[$iterm isOutputSignal]} {
      set found [get_fanout -from $pin -endpoints_only]
      set kind capture
    } else {
      set found [get_fanin -to $pin -startpoints_only]
      set kind launch
    }
    foreach endpoint $found {
      if {[$endpoint is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$endpoint instance]]
      if {[[$inst getMaster] getName] ne "dcoh_slice"} { dict set $kind [$inst getName] 1 }
    }
  }
}

# A register is early if it only captures slice outputs, late if it only launches slice
# inputs. A clock gate follows its registers when they all agree.
proc register_group {name capture launch} {
  set captures [dict exists $capture $name]
  set launches [dict exists $launch $name]
  expr {$captures && !$launches ? "early" : (!$captures && $launches ? "late" : "normal")}
}

proc sink_group {iterm capture launch} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [register_group [$inst getName] $capture $launch]
  }
  set groups {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} { lappend groups [register_group [[$load getInst] getName] $capture $launch] }
  }
  set groups [lsort -unique $groups]
  expr {[llength $groups] == 1 ? [lindex $groups 0] : "normal"}
}

# Each spine tap feeds one buffer for the registers of each group and one for its clock
# gates, placed amid their sinks. A gate's branch is later than a register's by the gate
# and its own tree, so the two are balanced apart after the tree is built.
set ::skew_groups {}
dict for {column tap} $spine_taps {
  set members {}
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "_gates" : ""}]
    dict lappend members [sink_group $iterm $capture $launch]$kind $iterm
  }
  dict for {group iterms} $members {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [pin_xy $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $iterms]}]
      set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    add_buffer clk_spine${column}_$group $::env(CLOCK_TREE_CELL) [list $x $y] -load_pins [sta_pins $iterms]
    set buffer [lindex $::clock_tree_cells end]
    dict set ::skew_groups [$buffer getName] [lindex [split $group _] 0]
    puts "clock group [$buffer getName]: [llength $iterms] sinks"
  }
}
set_dont_touch [lmap net [dict values $spine_taps] { $net getName }]
