export PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = dcoh
export PLATFORM = asap7

# netlist, constraints and the slice's views
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/top/synth/dcoh.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dcoh.sdc
export CONSTRAINTS = $(SDC_FILE)
export SLICE_VIEWS = $(PROJECT_ROOT)/build/flow/slice/views

# cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/dcoh_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/dcoh_slice_slow.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dcoh_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dcoh_slice_fast.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

# floorplan: two rows of four slices about the spine
export DIE_AREA = 0 0 678.402 356.67
export CORE_AREA = 1.08 1.08 677.322 355.59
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
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
