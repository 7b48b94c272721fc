# Top level from global placement on: clock trees, routing and the final layout. Each
# stage reruns when the content of its inputs changes.
include tools/top.mk

.PHONY: cts-top route-top final-top

TOP_NUM_CORES ?= $(LAYOUT_CORES)
TOP_FINAL := $(TOP)/final
top_layout = $(call layout,flow/top/config.mk,$(TOP)/orfs,$(1) NUM_CORES=$(TOP_NUM_CORES))

# resizing, detailed placement and the clock trees
TOP_CTS_INPUTS := $(TOP)/def/3_3_place_gp.def $(SLICE_VIEWS) constraints/dcoh.sdc flow/top/config.mk \
	flow/top/cts_pre.tcl flow/clock_gates.tcl flow/top/htree.tcl flow/top/skew.tcl flow/top/cts_post.tcl flow/top/balance.tcl \
	flow/top/clock_report.tcl $(SLICE_EDGES) $(TOP_TOOL_FILES)

$(TOP)/cts.sum: $(TOP_CTS_INPUTS) FORCE
	$(checksum)

$(TOP)/def/4_cts.def: $(TOP)/cts.sum
	rm -f $(TOP_RESULTS)/3_4_* $(TOP_RESULTS)/3_5_* $(TOP_RESULTS)/3_place.* $(TOP_RESULTS)/4_*
	$(call top_layout,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts)
	$(foreach stage,3_4_place_resized 3_5_place_dp 4_1_cts 4_cts,$(call save_stage,$(TOP_RESULTS),$(stage),$(TOP)/def)$(newline))

cts-top: $(TOP)/def/4_cts.def

# global route, detailed route and filler cells
$(TOP)/route.sum: $(TOP)/def/4_cts.def flow/top/config.mk flow/top/route_pre.tcl flow/top/route_post.tcl \
	$(TOP_TOOL_FILES) FORCE
	$(checksum)

$(TOP)/def/5_route.def: $(TOP)/route.sum
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_RESULTS)/route.guide
	$(call top_layout,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(foreach stage,5_1_grt 5_2_route 5_3_fillcell 5_route,$(call save_stage,$(TOP_RESULTS),$(stage),$(TOP)/def)$(newline))

route-top: $(TOP)/def/5_route.def

# The slice's GDS comes with its routed DEF.
$(SLICE)/final/dcoh_slice.gds: $(SLICE)/final/dcoh_slice.def
	test -f $@

# the final database, its report and the GDS merged with the slice's
$(TOP)/final.sum: $(TOP)/def/5_route.def $(SLICE)/final/dcoh_slice.gds flow/top/config.mk flow/top/final.tcl \
	flow/top/clock_report.tcl FORCE
	$(checksum)

$(TOP_FINAL)/dcoh.def $(TOP_FINAL)/dcoh.gds $(TOP_FINAL)/dcoh.v $(TOP_FINAL)/dcoh.sdc &: $(TOP)/final.sum
	rm -f $(TOP_RESULTS)/6_* $(TOP_FINAL)/*
	$(call top_layout,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	$(call save_stage,$(TOP_RESULTS),6_1_fill,$(TOP)/def)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/dcoh.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/dcoh.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/dcoh.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/dcoh.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/dcoh.spef

final-top: $(TOP_FINAL)/dcoh.gds
