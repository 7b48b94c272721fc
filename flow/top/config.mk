export PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = dcoh
export PLATFORM = asap7

# netlist, constraints and the slice's views
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/top/synth/dcoh.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dcoh.sdc
export CONSTRAINTS = $(SDC_FILE)
export SLICE_VIEWS = $(PROJECT_ROOT)/build/flow/slice/views
export SLICE_EDGES = $(SLICE_VIEWS)/dcoh_slice_edges.txt

# cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/dcoh_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/dcoh_slice_slow.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dcoh_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dcoh_slice_fast.lib
# The platform bars every *xp* cell. The hold buffers HB1xp67 and HB2xp67 are freed for the
# paths across a slice edge that skew alone leaves short of hold. HB3xp67 and HB4xp67 stay
# barred: one HB4xp67 took 117 ps at the slow corner on a device ingress path that needed
# about 15 ps more hold at the fast one, and left it 2.5 ps of setup.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* DFFHQx4* DFFLQx4* ICG* HB3xp67* HB4xp67*

# floorplan: two rows of four slices about the spine
export DIE_AREA = 0 0 695.682 364.77
export CORE_AREA = 1.08 1.08 694.602 363.69
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/top/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/taps.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/top/grid.tcl

# routing layers; M8 and M9 carry power alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_post.tcl

# spare-cell islands for metal-only ECOs
export SPARE_DISTANCE = 50
export SPARE_DENSE_DISTANCE = 30
export SPARE_DENSE_UNITS = u_ingress u_bi_merge u_rsp_merge u_mem0_merge u_mem1_merge u_spine_regs
export SPARE_PLACE_MARGIN = 5

# placement repair
export TNS_END_PERCENT = 100

# Clock tree: a scripted trunk and H-tree to the twelve taps, then the tree builder below
# the spine taps and on ring_clk. Timing is repaired in the post-tree hook once the port
# budgets follow the tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)

# The engine's ports are repaired with margins beyond their budgets, which the post-tree
# hook gives the constraints. The flow and the top level's sign-off count the budgets from
# the spine's mean clock arrival, the flat run from the engine's, which came about 5 ps
# later at both corners. On the device ingress the sign-off's extraction read up to 10 ps
# less setup than the flow's and about as much hold. Setup gets 10 ps for the flat run, 5
# for the offset and 10 for the extraction, and hold 10 ps, which the flat run keeps.
export PORT_SETUP_MARGIN = 25
export PORT_HOLD_MARGIN = 10

# Trunk and H-tree on M6 and M7. Their buffers are SLVT, because the trunk and the H-tree
# take over half of the insertion budget. The trunk has a buffer every 260 um or less.
export CLOCK_ROUTING_LAYERS = M6-M7
export CLOCK_TRUNK_STEP = 260
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_TREE_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_SL

# The spine's trees below the taps take the slice's buffers, gates and clusters, all SLVT,
# so that the spine's registers follow the slices' across corners. Each gate copy drives
# its cluster with no buffer behind it, as in the slice, so a gate's enable is checked
# against a clock one cell ahead of its registers'.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_GATE_CLUSTER = 24
export CLOCK_GATE_SPAN = 20
export CTS_CLUSTER_SIZE = 24
export CLOCK_MAX_SKEW = 20

# Balance against the slices' registers, in pads of about 16 ps at the slow corner. The
# boundary keeps 32 ps of hold at the fast corner, 30 ps and a further 2 ps that the routed
# wires may take, with its registers at most 10 ps outside the slices' spread.
export CLOCK_PAD_CELL = BUFx2_ASAP7_75t_SL
export CLOCK_PAD_STEP = 16
export CLOCK_BOUNDARY_HOLD = 32
export CLOCK_SKEW_ALLOWANCE = 10

# Hold is repaired on the global routes to just under zero, so that only the paths that
# miss get buffers, each of which counts against the share of 10% of cell area. The routed
# design is then mended to 2 ps.
export HOLD_SLACK_MARGIN = -1
export ROUTED_HOLD_MARGIN = 2

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/route_post.tcl

# finishing: the slice's layout goes into the GDS, and the final report records the tree
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/slice/final/dcoh_slice.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/clock_report.tcl
