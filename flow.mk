export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include tools/slice.mk

FLOW_BUILD := build/flow
SLICE := $(FLOW_BUILD)/slice
SLICE_RESULTS := $(SLICE)/orfs/results/asap7/dcoh_slice/base
TOP := $(FLOW_BUILD)/top
TOP_RESULTS := $(TOP)/orfs/results/asap7/dcoh/base
RTL_FILES := rtl/dcoh_pkg.sv $(filter-out rtl/dcoh_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth-slice place-slice cts-slice route-slice views-slice synth-top place-top check-floorplan check-floorplan-top equiv-slice FORCE
FORCE:

# A checksum file is rewritten only when the content of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# save a stage's database as DEF, and its netlist if named: $(call save_stage,RESULTS,STAGE,DEF_DIR[,NETLIST])
define save_stage
	mkdir -p $(3)
	STAGE_DB=$(1)/$(2).odb STAGE_DEF=$(3)/$(2).def $(if $(4),STAGE_NETLIST=$(4)) \
	  $(call layout_script,flow/save_stage.tcl,$(3)/$(2).log)
endef

# slice synthesis
synth-slice: $(SLICE)/synth/dcoh_slice.v

$(SLICE)/synth.sum: $(RTL_FILES) constraints/dcoh_slice.sdc constraints/dcoh_slice_synth.sdc tools/synth.tcl FORCE
	$(checksum)

$(SLICE)/synth/dcoh_slice.v: $(SLICE)/synth.sum
	rm -rf $(SLICE)/synth
	$(call synthesize,dcoh_slice,$(SLICE)/synth,constraints/dcoh_slice_synth.sdc,$(RTL_FILES))

# slice floorplan: outline, pins, SRAMs, taps, grid and the scan flops
SLICE_FLOORPLAN_INPUTS := $(SLICE)/synth/dcoh_slice.v constraints/dcoh_slice.sdc flow/slice/config.mk \
	flow/slice/pins.tcl flow/slice/macros.tcl flow/taps.tcl flow/slice/grid.tcl flow/scan_swap.tcl

$(SLICE)/floorplan.sum: $(SLICE_FLOORPLAN_INPUTS) FORCE
	$(checksum)

$(SLICE)/def/2_floorplan.def: $(SLICE)/floorplan.sum
	rm -f $(SLICE_RESULTS)/1_* $(SLICE_RESULTS)/2_* $(SLICE)/def/2_*
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/synth/dcoh_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/dcoh_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call layout,flow/slice/config.mk,$(SLICE)/orfs,do-1_synth do-floorplan)
	$(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan,$(call save_stage,$(SLICE_RESULTS),$(stage),$(SLICE)/def)$(newline))

# slice placement through global placement, with the chains stitched
$(SLICE)/place.sum: $(SLICE)/def/2_floorplan.def flow/slice/config.mk flow/scan_stitch.tcl flow/spares.tcl flow/place_post.tcl FORCE
	$(checksum)

$(SLICE)/def/3_3_place_gp.def: $(SLICE)/place.sum
	rm -f $(SLICE_RESULTS)/3_*
	$(call layout,flow/slice/config.mk,$(SLICE)/orfs,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call save_stage,$(SLICE_RESULTS),3_3_place_gp,$(SLICE)/def,$(SLICE)/def/3_3_place_gp.v)

place-slice: $(SLICE)/def/3_3_place_gp.def $(SLICE)/timing.rpt

# placed timing at both corners, with scan flops, clock gates, derates and uncertainty
$(SLICE)/timing.rpt: $(SLICE)/def/3_3_place_gp.def flow/report_placed.tcl
	$(call layout,flow/slice/config.mk,$(SLICE)/orfs,run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=3_3_timing)
	cp $(SLICE)/orfs/reports/asap7/dcoh_slice/base/3_3_timing.rpt $@

# slice clock tree, with timing repaired against port budgets that follow the tree
SLICE_CTS_INPUTS := $(SLICE)/def/3_3_place_gp.def flow/slice/config.mk flow/slice/cts_pre.tcl \
	flow/clock_gates.tcl flow/slice/cts_post.tcl flow/cts_sram.tcl constraints/dcoh_slice.sdc \
	$(SLICE_TOOL_FILES)

$(SLICE)/cts.sum: $(SLICE_CTS_INPUTS) FORCE
	$(checksum)

$(SLICE)/def/4_cts.def: $(SLICE)/cts.sum
	rm -f $(SLICE_RESULTS)/3_4* $(SLICE_RESULTS)/3_5* $(SLICE_RESULTS)/3_place* $(SLICE_RESULTS)/4_*
	$(call layout,flow/slice/config.mk,$(SLICE)/orfs,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts)
	$(call save_stage,$(SLICE_RESULTS),4_cts,$(SLICE)/def)

cts-slice: $(SLICE)/def/4_cts.def

# slice routing, fill, the final database and its GDS
$(SLICE)/route.sum: $(SLICE)/def/4_cts.def flow/slice/config.mk flow/slice/route_pre.tcl flow/slice/route_post.tcl $(SLICE_TOOL_FILES) FORCE
	$(checksum)

$(SLICE)/final/dcoh_slice.def: $(SLICE)/route.sum
	rm -f $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_* $(SLICE_RESULTS)/route.guide
	$(call layout,flow/slice/config.mk,$(SLICE)/orfs,do-route do-finish do-gds)
	$(call save_stage,$(SLICE_RESULTS),5_1_grt,$(SLICE)/def)
	$(call save_stage,$(SLICE_RESULTS),5_route,$(SLICE)/def)
	mkdir -p $(SLICE)/final
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.sdc $(SLICE_RESULTS)/6_final.spef $(SLICE)/final/
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE)/final/dcoh_slice.gds
	cd $(SLICE)/final && for file in 6_final.*; do mv $$file dcoh_slice.$${file#6_final.}; done

route-slice: $(SLICE)/final/dcoh_slice.def

# The slice's abstract for the top level: a LEF and a Liberty view for each corner, each
# corner in a session of its own. CI places the top from the placed slice's abstract
# (SLICE_VIEW_STAGE=3_3_place_gp), a full build from the routed slice's.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_SOURCE := $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(SLICE)/final/dcoh_slice.def,$(SLICE)/def/$(SLICE_VIEW_STAGE).def)
SLICE_VIEWS := $(SLICE)/views/dcoh_slice.lef $(addprefix $(SLICE)/views/dcoh_slice_,slow.lib fast.lib typical.lib) \
	$(addprefix $(SLICE)/views/dcoh_slice_clock_,slow.txt fast.txt)

$(SLICE)/views.sum: $(SLICE_VIEW_SOURCE) constraints/dcoh_slice_views.sdc constraints/dcoh_slice.sdc flow/slice/views.tcl flow/least_period.tcl \
	signoff/dcoh_slice.sources.toml FORCE
	$(checksum)

$(SLICE_VIEWS) &: $(SLICE)/views.sum
	mkdir -p $(SLICE)/views
	$(foreach corner,slow fast typical,$(call layout,flow/slice/config.mk,$(SLICE)/orfs,run CORNERS=$(corner) VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	  VIEWS_DIR=$(abspath $(SLICE)/views) RUN_SCRIPT=$(abspath flow/slice/views.tcl) RUN_LOG_NAME_STEM=views_$(corner))$(newline))

views-slice: $(SLICE_VIEWS)

# The routed slice's own setup slack at each data pin at 1.000 ns, against its budgets. The
# top level's tree hook keeps at least as much on the spine's paths from the slice's outputs.
SLICE_EDGES := $(SLICE)/views/dcoh_slice_edges.txt

$(SLICE)/edges.sum: $(SLICE)/final/dcoh_slice.def constraints/dcoh_slice_1ghz_func.sdc constraints/dcoh_slice.sdc \
	flow/edge_slacks.tcl FORCE
	$(checksum)

$(SLICE_EDGES): $(SLICE)/edges.sum
	mkdir -p $(@D)
	EDGE_LEVEL=slice EDGE_OUT=$@ EDGE_SDC=constraints/dcoh_slice_1ghz_func.sdc FLAT_LIBS="$$($(call flat_libs,slow))" \
	  SLICE_NETLIST=$(SLICE)/final/dcoh_slice.v SLICE_SPEF=$(SLICE)/final/dcoh_slice.spef \
	  $(call layout_script,flow/edge_slacks.tcl,$(SLICE)/views/edges.log)

# top synthesis, with the slice as a black box
synth-top: $(TOP)/synth/dcoh.v

$(TOP)/synth.sum: $(RTL_FILES) constraints/dcoh.sdc tools/synth.tcl FORCE
	$(checksum)

$(TOP)/synth/dcoh.v: $(TOP)/synth.sum
	rm -rf $(TOP)/synth
	$(call synthesize,dcoh,$(TOP)/synth,constraints/dcoh.sdc,-blackbox dcoh_slice $(RTL_FILES))

# top floorplan and placement of the spine, with the eight slices as macros
TOP_INPUTS := $(TOP)/synth/dcoh.v constraints/dcoh.sdc $(SLICE_VIEWS) flow/top/config.mk flow/top/columns.tcl \
	flow/top/pins.tcl flow/top/macros.tcl flow/taps.tcl flow/top/grid.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
	flow/spares.tcl flow/place_post.tcl

$(TOP)/place.sum: $(TOP_INPUTS) FORCE
	$(checksum)

# A new placement removes every later database, so the later stages' checksums go with
# them, or a stage whose inputs came out the same would not rerun.
$(TOP)/def/3_3_place_gp.def: $(TOP)/place.sum
	rm -rf $(TOP)/orfs $(TOP)/def
	rm -f $(TOP)/cts.sum $(TOP)/route.sum $(TOP)/final.sum
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/dcoh.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/dcoh.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,flow/top/config.mk,$(TOP)/orfs,do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan,$(call save_stage,$(TOP_RESULTS),$(stage),$(TOP)/def)$(newline))
	$(call save_stage,$(TOP_RESULTS),3_3_place_gp,$(TOP)/def,$(TOP)/def/3_3_place_gp.v)

place-top: $(TOP)/def/3_3_place_gp.def $(TOP)/timing.rpt

$(TOP)/timing.rpt: $(TOP)/def/3_3_place_gp.def flow/report_placed.tcl
	$(call layout,flow/top/config.mk,$(TOP)/orfs,run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=3_3_timing)
	cp $(TOP)/orfs/reports/asap7/dcoh/base/3_3_timing.rpt $@

# The placed slice and its settings against the floorplan and scan targets. The check must
# also fail on the bad case, a copy of the placed slice with known faults, exactly as listed.
check-floorplan: $(SLICE)/def/3_3_place_gp.def
	python3 scripts/check_floorplan.py --level slice --def $< --config flow/slice/config.mk
	sed -f tests/cases/floorplan_bad/bad.sed $< > $(SLICE)/floorplan_bad.def
	python3 scripts/check_floorplan.py --level slice --def $(SLICE)/floorplan_bad.def \
	  --config tests/cases/floorplan_bad/config.mk > $(SLICE)/floorplan_bad.txt || test $$? -eq 1
	sed -n 's/^FAIL \([^ ]*\): .*/\1/p' $(SLICE)/floorplan_bad.txt | diff - tests/cases/floorplan_bad/expected.txt
	@echo "the bad case fails as expected"

# the placed top level against its own targets
check-floorplan-top: $(TOP)/def/3_3_place_gp.def
	python3 scripts/check_floorplan.py --level top --def $< --config flow/top/config.mk --lef $(SLICE)/views/dcoh_slice.lef

# the last netlist of the CI flow against the RTL
equiv-slice: $(SLICE)/def/3_3_place_gp.def
	$(call equivalence,$(SLICE),dcoh_slice,$(SLICE)/def/3_3_place_gp.v,$(RTL_FILES))

define newline


endef

# the placed slice fails on an unconstrained endpoint, a misplaced macro or a supply pin off its net
check-placed-slice: $(SLICE)/def/3_3_place_gp.def flow/check_placed.tcl
	$(call layout,flow/slice/config.mk,$(SLICE)/orfs,run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed) > $(SLICE)/check_placed.log 2>&1 || (tail -20 $(SLICE)/check_placed.log; exit 1)
	grep -E "macros checked|unconnected supply|placed-design faults" $(SLICE)/check_placed.log

# layout pictures for runs/, drawn from the routed DEFs
pictures: $(SLICE)/final/dcoh_slice.def $(TOP)/final/dcoh.def
	DEF=$(SLICE)/final/dcoh_slice.def PNG=runs/slice_routed.png RESOLUTION=0.25 EXTRA_LEFS= \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(SLICE)/picture.log 2>&1
	DEF=$(TOP)/final/dcoh.def PNG=runs/top_routed.png RESOLUTION=0.6 EXTRA_LEFS=$(SLICE)/views/dcoh_slice.lef \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(TOP)/picture.log 2>&1

# the README's picture of the routed engine: cells by unit, SRAMs and both levels' clock trees
readme-picture: $(SLICE)/final/dcoh_slice.def $(TOP)/final/dcoh.def $(SLICE)/views/dcoh_slice.lef
	python3 scripts/unit_picture.py --slice-def $(SLICE)/final/dcoh_slice.def --top-def $(TOP)/final/dcoh.def \
	  --slice-lef $(SLICE)/views/dcoh_slice.lef --png runs/engine_units.png

# feed points of the static drop analysis at both levels, written into signoff/ and committed
ir-sources: $(TOP)/def/3_3_place_gp.def $(SLICE)/def/3_3_place_gp.def
	python3 scripts/ir_sources.py --top-def $(TOP)/def/3_3_place_gp.def --slice-def $(SLICE)/def/3_3_place_gp.def \
	  --slice-out signoff/dcoh_slice.sources.toml --top-out signoff/dcoh.sources.toml
