# A functional ECO on the routed slice that make builds from rtl/ and tb/. The ECO's RTL
# and testbench changes are patches in eco/ (rtl.patch, tb.patch), applied to a copy in
# build/eco/src. The copy is synthesized with the release's script, the difference is
# planned against the release's synthesis, and the routed slice takes on the new logic by a
# scripted stage on its database: start cells held in place, new cells in free sites, repair
# of the changed cones, incremental routing and fill. The top level keeps its database and
# takes the patched slice's views and GDS. Each stage reruns when the content of its inputs
# changes. While eco/ holds no patch, the stage is not part of make signoff, and its targets
# stop at the patched copy.

.PHONY: eco-sources eco-synth eco-plan eco-slice eco-views eco-top eco eco-lef-bad-fails eco-frozen eco-frozen-check eco-picture

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB_FILES := $(addprefix $(ECO_SRC)/,$(shell find tb -type f | sort))

# the patched copy of rtl/ and tb/
$(ECO)/src.sum: $(sort $(wildcard rtl/*.sv)) $(shell find tb -type f | sort) $(ECO_PATCHES) FORCE
	$(checksum)

$(ECO_SRC)/patched: $(ECO)/src.sum
	@test -n "$(ECO_PATCHES)" || (echo "eco/ holds no patch"; exit 1)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(patch)$(newline))
	touch $@

$(ECO_RTL_FILES) $(ECO_TB_FILES): $(ECO_SRC)/patched
	@test -f $@

eco-sources: $(ECO_SRC)/patched

# synthesis of the patched slice with the release's script and constraints
ECO_SYNTH := $(ECO)/synth/dcoh_slice.v

$(ECO)/synth.sum: $(ECO_RTL_FILES) constraints/dcoh_slice.sdc tools/synth.tcl FORCE
	$(checksum)

$(ECO_SYNTH): $(ECO)/synth.sum
	rm -rf $(ECO)/synth
	$(call synthesize,dcoh_slice,$(ECO)/synth,constraints/dcoh_slice.sdc,$(ECO_RTL_FILES))

eco-synth: $(ECO_SYNTH)

# the routed netlist, which the last stage writes beside the DEF
$(SLICE)/final/dcoh_slice.v $(SLICE)/final/dcoh_slice.spef: $(SLICE)/final/dcoh_slice.def
	@test -f $@

# The plan: the registers whose next state changed, and the gates that come and go, from the
# release's synthesis and the patched one; then the target netlist of the routed slice with
# the changed cones' logic brought in.
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(ECO_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ECO_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ECO_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ECO_PLATFORM)/lef/fakeram_256x128.lef \
	$(ECO_PLATFORM)/lef/fakeram_256x64.lef
ECO_LIBS := $(sort $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

$(ECO)/plan.json $(ECO)/plan.txt &: $(ECO_SYNTH) $(SLICE)/synth/dcoh_slice.v scripts/eco_diff.py
	python3 scripts/eco_diff.py --lef $(ECO_LEFS) --lib $(ECO_LIBS) --old $(SLICE)/synth/dcoh_slice.v \
	  --new $(ECO_SYNTH) --plan $(ECO)/plan.json --report $(ECO)/plan.txt
	cat $(ECO)/plan.txt

$(ECO)/target.v: $(ECO_SYNTH) $(SLICE)/final/dcoh_slice.v scripts/eco_netlist.py scripts/eco_diff.py
	python3 scripts/eco_netlist.py --lef $(ECO_LEFS) --routed $(SLICE)/final/dcoh_slice.v --new $(ECO_SYNTH) --out $@

eco-plan: $(ECO)/plan.json $(ECO)/target.v

# The scripted stage on the routed slice (its 6_1_fill database), then the stock
# flow's final report and GDS in the ECO's own work folder.
ECO_SLICE := $(ECO)/slice
ECO_SLICE_RESULTS := $(ECO_SLICE)/orfs/results/asap7/dcoh_slice/base
ECO_SLICE_FINAL := $(ECO_SLICE)/final

$(ECO)/slice.sum: $(ECO)/target.v $(SLICE)/final/dcoh_slice.def flow/slice/config.mk $(SLICE_ECO_SCRIPT) FORCE
	$(checksum)

$(ECO_SLICE_FINAL)/dcoh_slice.def: $(ECO)/slice.sum
	rm -rf $(ECO_SLICE)
	mkdir -p $(ECO_SLICE_RESULTS) $(ECO_SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_1_fill.odb $(ECO_SLICE_RESULTS)/eco_start.odb
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(ECO_SLICE_RESULTS)/eco_start.sdc
	$(call layout,flow/slice/config.mk,$(ECO_SLICE)/orfs,run RUN_SCRIPT=$(abspath $(SLICE_ECO_SCRIPT)) \
	  RUN_LOG_NAME_STEM=5_eco ECO_NETLIST=$(abspath $(ECO)/target.v)) > $(ECO_SLICE)/eco.log 2>&1 \
	  || (tail -30 $(ECO_SLICE)/eco.log; exit 1)
	grep -E "^ECO " $(ECO_SLICE)/eco.log
	$(call layout,flow/slice/config.mk,$(ECO_SLICE)/orfs,do-finish do-gds) > $(ECO_SLICE)/finish.log 2>&1 \
	  || (tail -30 $(ECO_SLICE)/finish.log; exit 1)
	$(call save_stage,$(ECO_SLICE_RESULTS),5_route,$(ECO_SLICE)/def)
	cp $(ECO_SLICE_RESULTS)/6_final.def $(ECO_SLICE_FINAL)/dcoh_slice.def
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_FINAL)/dcoh_slice.v
	cp $(ECO_SLICE_RESULTS)/6_final.sdc $(ECO_SLICE_FINAL)/dcoh_slice.sdc
	cp $(ECO_SLICE_RESULTS)/6_final.spef $(ECO_SLICE_FINAL)/dcoh_slice.spef
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE_FINAL)/dcoh_slice.gds

$(ECO_SLICE_FINAL)/dcoh_slice.v $(ECO_SLICE_FINAL)/dcoh_slice.gds $(ECO_SLICE_FINAL)/dcoh_slice.spef: $(ECO_SLICE_FINAL)/dcoh_slice.def
	@test -f $@

eco-slice: $(ECO_SLICE_FINAL)/dcoh_slice.def

# the patched slice's abstract and timing views, each corner in a session of its own
ECO_SLICE_VIEWS_DIR := $(ECO_SLICE)/views
ECO_SLICE_VIEWS := $(ECO_SLICE_VIEWS_DIR)/dcoh_slice.lef $(addprefix $(ECO_SLICE_VIEWS_DIR)/dcoh_slice_,slow.lib fast.lib typical.lib)

$(ECO)/views.sum: $(ECO_SLICE_FINAL)/dcoh_slice.def $(SLICE)/views/dcoh_slice.lef constraints/dcoh_slice_views.sdc constraints/dcoh_slice.sdc \
	flow/slice/views.tcl flow/least_period.tcl signoff/dcoh_slice.sources.toml FORCE
	$(checksum)

$(ECO_SLICE_VIEWS) &: $(ECO)/views.sum
	mkdir -p $(ECO_SLICE_VIEWS_DIR)
	$(foreach corner,slow fast typical,$(call layout,flow/slice/config.mk,$(ECO_SLICE)/orfs,run CORNERS=$(corner) VIEW_STAGE=6_final \
	  VIEWS_DIR=$(abspath $(ECO_SLICE_VIEWS_DIR)) RUN_SCRIPT=$(abspath flow/slice/views.tcl) RUN_LOG_NAME_STEM=views_$(corner))$(newline))
	python3 scripts/compare_lef.py $(SLICE)/views/dcoh_slice.lef $(ECO_SLICE_VIEWS_DIR)/dcoh_slice.lef

eco-views: $(ECO_SLICE_VIEWS)

# The top level keeps its routed database. Its final stage runs again on that
# database (6_1_fill) with the patched slice's views: the final report times it with them,
# and the GDS is merged with the patched slice's.
ECO_TOP := $(ECO)/top
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/asap7/dcoh/base
ECO_TOP_FINAL := $(ECO_TOP)/final

$(ECO)/top.sum: $(TOP_FINAL)/dcoh.def $(ECO_SLICE_FINAL)/dcoh_slice.gds $(ECO_SLICE_VIEWS) flow/top/config.mk \
	flow/top/final.tcl flow/top/clock_report.tcl eco.mk FORCE
	$(checksum)

$(ECO_TOP_FINAL)/dcoh.def $(ECO_TOP_FINAL)/dcoh.gds &: $(ECO)/top.sum
	rm -rf $(ECO_TOP)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_FINAL)
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/
	$(call layout,flow/top/config.mk,$(ECO_TOP)/orfs,do-6_report do-gds NUM_CORES=$(TOP_NUM_CORES) \
	  ADDITIONAL_GDS=$(abspath $(ECO_SLICE_FINAL)/dcoh_slice.gds) SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS_DIR))) \
	  > $(ECO_TOP)/final.log 2>&1 || (tail -30 $(ECO_TOP)/final.log; exit 1)
	$(foreach suffix,def v sdc spef gds,cp $(ECO_TOP_RESULTS)/6_final.$(suffix) $(ECO_TOP_FINAL)/dcoh.$(suffix)$(newline))

$(ECO_TOP_FINAL)/dcoh.v $(ECO_TOP_FINAL)/dcoh.spef $(ECO_TOP_FINAL)/dcoh.sdc: $(ECO_TOP_FINAL)/dcoh.def
	@test -f $@

eco-top: $(ECO_TOP_FINAL)/dcoh.gds

eco: eco-plan eco-views eco-top

# The LEF comparison must fail on a copy of the slice's abstract with three known faults.
eco-lef-bad-fails: $(SLICE)/views/dcoh_slice.lef
	mkdir -p $(ECO)/lef_bad
	sed -f tests/cases/lef_bad/bad.sed $< > $(ECO)/lef_bad/dcoh_slice.lef
	python3 scripts/compare_lef.py $< $(ECO)/lef_bad/dcoh_slice.lef > $(ECO)/lef_bad/out.txt || test $$? -eq 1
	diff $(ECO)/lef_bad/out.txt tests/cases/lef_bad/expected.txt
	@echo "the LEF comparison fails on the bad case as expected"

# The [frozen] table of the slice's ECO configuration (signoff/dcoh_slice_eco.toml, written
# for each ECO with its own goals) lists the removed start cells. It is committed; eco-frozen
# writes it again, and eco-frozen-check fails where the layout that
# make built removed other cells than it lists.
ECO_FROZEN := signoff/dcoh_slice_eco.frozen.toml

eco-frozen: $(ECO_SLICE_FINAL)/dcoh_slice.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(SLICE)/final/dcoh_slice.def $< $(ECO_FROZEN)

eco-frozen-check: $(ECO_SLICE_FINAL)/dcoh_slice.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(SLICE)/final/dcoh_slice.def $< $(ECO)/frozen.toml
	diff $(ECO)/frozen.toml $(ECO_FROZEN)

# the picture of the ECO in runs/: the patched slice with its added cells and removed sites
eco-picture: $(ECO_SLICE_FINAL)/dcoh_slice.def $(SLICE)/final/dcoh_slice.def
	python3 scripts/eco_picture.py --start-def $(SLICE)/final/dcoh_slice.def --eco-def $< --png runs/slice_eco.png
