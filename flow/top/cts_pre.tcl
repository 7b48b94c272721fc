# Clock nets that reach no register or slice route on M6 and M7. Others are estimated at
# the resistance of M5.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
set_wire_rc -clock -layer M5

# settings of the layout tool itself, where the make include names a file of them
if {[info exists ::env(TOP_LAYOUT_SETTINGS)]} {
  source $::env(TOP_LAYOUT_SETTINGS)
}

set hooks [file dirname [info script]]
source $::env(PROJECT_ROOT)/flow/clock_gates.tcl
source $hooks/htree.tcl
source $hooks/skew.tcl

# The tree builder works below the taps, on each group net and on ring_clk from its port.
# The gates' own nets are left out, so that each gate drives its cluster directly.
set tree_nets [lmap name [dict keys $::skew_groups] { [[[$block findInst $name] findITerm Y] getNet] getName }]
lappend tree_nets ring_clk
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CLOCK_MAX_SKEW)]

# The hand-placed buffers go to legal sites and stay there.
detailed_placement
foreach inst $::clock_tree_cells { $inst setPlacementStatus FIRM }
