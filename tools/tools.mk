# Tool commands for flow.mk. Everything that names the synthesis, layout, simulation or
# equivalence tool, or passes its own options, stays in this folder.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
LAYOUT_CORES ?= 8
EQCHECK ?= eqcheck

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2).log 2>&1

# the stock flow's stages, placed and routed by laypnr
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(LAYOUT_CORES) \
	DESIGN_CONFIG=$(1) WORK_HOME=$(abspath $(2)) $(3)

# a layout script on a saved database: $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYPNR) -exit -no_init $(1) > $(2) 2>&1

# $(call equivalence,LEVEL_DIR,TOP,NETLIST,SOURCES)
equivalence = tools/eqcheck.sh $(1) $(2) $(3) $(4)

# the functional ECO's stage on the routed slice (eco.mk): laypnr's own netlist update
SLICE_ECO_SCRIPT := tools/slice_eco.tcl
