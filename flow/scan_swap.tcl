set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]

# Every plain flop becomes its scan twin under the same name. SDFH and SDFL have QN alone,
# like DFFHQN and DFFLQN, so D, CLK and QN keep their nets; SI is joined when the chains
# are stitched. The masters differ in pins, so each flop is made anew.
set flops {}
set exempt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    lappend flops [list [$inst getName] SDF${edge}x${size}_ASAP7_75t_$vt]
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
    lappend exempt "[$inst getName] $master"
  }
}
foreach flop $flops {
  lassign $flop name master
  set inst [$block findInst $name]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
}

# Clock gates that synthesis inferred have their test enable tied off; they take scan_en,
# so that every register is clocked while the chains shift.
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] ICG*]
foreach gate $gates {
  set inst [lindex $gate 1]
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
  $enable disconnect
  $enable connect $scan_en
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# The constraints named the old flops' pins, and those names went with them, so the
# constraints are read again.
read_sdc $::env(CONSTRAINTS)

# registers that stay out of the chains, such as the reset synchronizers' flops
set report [open $::env(REPORTS_DIR)/scan_exempt.txt w]
puts $report [join $exempt \n]
close $report
puts "scan: [llength $flops] flops swapped, [llength $exempt] left out"
