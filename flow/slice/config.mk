export PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = dcoh_slice
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/slice/synth/dcoh_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dcoh_slice.sdc
export CONSTRAINTS = $(SDC_FILE)

# cells, SRAMs and corners
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The platform bars every *xp* cell. The hold buffers HB1xp67 to HB4xp67 are freed, since
# they give the most delay for their area.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

# floorplan
export DIE_AREA = 0 0 160.92 160.416
export CORE_AREA = 1.08 1.08 159.84 160.38
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/slice/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/taps.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/slice/grid.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_post.tcl

# spare-cell islands for metal-only ECOs
export SPARE_DISTANCE = 20
export SPARE_DENSE_DISTANCE = 17
export SPARE_DENSE_UNITS = u_tracker u_flip u_s1 u_lookup u_write_buffer
export SPARE_PLACE_MARGIN = 1

# Placement repair. Slews and loads are repaired with margin, since the routed wires of
# the first routed slice came out longer than the estimates (593 ps on a 320 ps limit).
export TNS_END_PERCENT = 100
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Clock tree, in SLVT buffers and gates, since the slice's tree in LVT took 243 ps of the
# 600 ps insertion delay. Every clock gate is copied to clusters of its registers and made
# an ICGx4. Timing is repaired in the post-tree hook once the port budgets follow the tree.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_GATE_CLUSTER = 24
# At 30 um a cluster of the S2 read registers reached across an SRAM pair's channel, and
# its clock net took 220 um of wire and 30 ps over the rest of the tree.
export CLOCK_GATE_SPAN = 20
export CLOCK_SRAM_CELL = BUFx4f_ASAP7_75t_SL
export CLOCK_ROUTING_LAYERS = M4-M5
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/slice/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/slice/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/slice/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/slice/route_post.tcl

# The slice keeps 8 ps of hold margin, since its paths read a few picoseconds worse in
# flat timing than alone.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 10

# Routing and finishing. Filler cells close the rows; the kit's flow has no metal fill
# rules, so there is no density fill.
