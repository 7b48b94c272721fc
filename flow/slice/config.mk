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
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

# floorplan
export DIE_AREA = 0 0 156.6 156.624
export CORE_AREA = 1.08 1.08 155.52 155.52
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
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
