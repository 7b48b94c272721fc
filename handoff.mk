# Views of the engine and of its slice for chip integration, gathered into build/handoff from
# the routed databases of both levels.

.PHONY: handoff views-top check-views check-views-bad-fails engine-lef-check engine-lef-bad-fails handoff-sdc handoff-sdc-bad-fails

HANDOFF := build/handoff
CORNER_NAMES := slow typical fast
HANDOFF_SLICE := $(SLICE)
HANDOFF_TOP := $(TOP)

# the engine's abstract and timing views, each corner in a session of its own
TOP_VIEWS := $(HANDOFF_TOP)/views/dcoh.lef $(foreach corner,$(CORNER_NAMES),$(HANDOFF_TOP)/views/dcoh_$(corner).lib)

$(HANDOFF_TOP)/views.sum: $(HANDOFF_TOP)/final/dcoh.def $(HANDOFF_SLICE)/views/dcoh_slice.lef \
	$(foreach corner,$(CORNER_NAMES),$(HANDOFF_SLICE)/views/dcoh_slice_$(corner).lib) constraints/dcoh.sdc \
	flow/top/views.tcl flow/least_period.tcl FORCE
	$(checksum)

# The top level's flow times two corners, so the typical one is listed here. The platform's
# list is named for the flow's own make to expand.
TOP_TYPICAL_LIBS := '$$(TC_NLDM_LIB_FILES) $(abspath $(HANDOFF_SLICE)/views/dcoh_slice_typical.lib)'

$(TOP_VIEWS) &: $(HANDOFF_TOP)/views.sum
	mkdir -p $(HANDOFF_TOP)/views
	$(foreach corner,$(CORNER_NAMES),$(call layout,flow/top/config.mk,$(HANDOFF_TOP)/orfs,run CORNERS=$(corner) \
	  SLICE_VIEWS=$(abspath $(HANDOFF_SLICE)/views) TYPICAL_LIB_FILES=$(TOP_TYPICAL_LIBS) NUM_CORES=$(TOP_NUM_CORES) \
	  VIEWS_DIR=$(abspath $(HANDOFF_TOP)/views) RUN_SCRIPT=$(abspath flow/top/views.tcl) RUN_LOG_NAME_STEM=views_$(corner))$(newline))

views-top: $(TOP_VIEWS)

# The flow extracts one set of parasitics. The slow and fast ones are the sign-off
# command's extraction, which a whole sign-off run leaves behind; where it is missing or
# older than the layout, that step alone is run.
SLICE_EXTRACTION ?= build/signoff/dcoh_slice/parasitics
TOP_EXTRACTION ?= build/signoff/dcoh/parasitics

$(SLICE_EXTRACTION)/SS.spef $(SLICE_EXTRACTION)/FF.spef &: $(HANDOFF_SLICE)/final/dcoh_slice.def
	$(SIGNOFF) run signoff/dcoh_slice.toml --only parasitics --out $(dir $(SLICE_EXTRACTION)) -j $(JOBS)

$(TOP_EXTRACTION)/SS.spef $(TOP_EXTRACTION)/FF.spef &: $(HANDOFF_TOP)/final/dcoh.def
	$(SIGNOFF) run signoff/dcoh.toml --only parasitics --out $(dir $(TOP_EXTRACTION)) -j $(JOBS)

# the mode files of every sign-off configuration, both grades, and the bodies they source
HANDOFF_CONFIGS := signoff/dcoh.toml signoff/dcoh_1ghz.toml signoff/dcoh_slice.toml signoff/dcoh_slice_1ghz.toml
HANDOFF_SDC := dcoh.sdc dcoh_func.sdc dcoh_1ghz_func.sdc dcoh_shift.sdc \
	dcoh_slice.sdc dcoh_slice_func.sdc dcoh_slice_1ghz_func.sdc dcoh_slice_shift.sdc

# hand-off file and its source
HANDOFF_FILES := \
	gds/dcoh.gds:$(HANDOFF_TOP)/final/dcoh.gds \
	gds/dcoh_slice.gds:$(HANDOFF_SLICE)/final/dcoh_slice.gds \
	lef/dcoh.lef:$(HANDOFF_TOP)/views/dcoh.lef \
	lef/dcoh_slice.lef:$(HANDOFF_SLICE)/views/dcoh_slice.lef \
	$(foreach corner,$(CORNER_NAMES),lib/dcoh_$(corner).lib:$(HANDOFF_TOP)/views/dcoh_$(corner).lib \
	  lib/dcoh_slice_$(corner).lib:$(HANDOFF_SLICE)/views/dcoh_slice_$(corner).lib) \
	netlist/dcoh.v:$(HANDOFF_TOP)/final/dcoh.v \
	netlist/dcoh_slice.v:$(HANDOFF_SLICE)/final/dcoh_slice.v \
	spef/dcoh_typical.spef:$(HANDOFF_TOP)/final/dcoh.spef \
	spef/dcoh_slow.spef:$(TOP_EXTRACTION)/SS.spef \
	spef/dcoh_fast.spef:$(TOP_EXTRACTION)/FF.spef \
	spef/dcoh_slice_typical.spef:$(HANDOFF_SLICE)/final/dcoh_slice.spef \
	spef/dcoh_slice_slow.spef:$(SLICE_EXTRACTION)/SS.spef \
	spef/dcoh_slice_fast.spef:$(SLICE_EXTRACTION)/FF.spef \
	$(foreach file,$(HANDOFF_SDC),sdc/$(file):constraints/$(file))

define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(HANDOFF_FILES),$(eval $(call handoff_copy,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

HANDOFF_TARGETS := $(foreach pair,$(HANDOFF_FILES),$(HANDOFF)/$(firstword $(subst :, ,$(pair))))

handoff: $(HANDOFF_TARGETS) check-views check-views-bad-fails engine-lef-check
	@echo "hand-off views in $(HANDOFF)"

# The routed slice's clock insertion at each corner, timed as its views were.
SLICE_CLOCKS := $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/check/slice_clock_$(corner).txt)

$(SLICE_CLOCKS) &: $(HANDOFF_SLICE)/final/dcoh_slice.def constraints/dcoh_slice_views.sdc flow/slice/clock_insertion.tcl
	mkdir -p $(HANDOFF)/check
	$(foreach corner,$(CORNER_NAMES),$(call layout,flow/slice/config.mk,$(HANDOFF_SLICE)/orfs,run CORNERS=$(corner) \
	  CLOCK_REPORT=$(abspath $(HANDOFF)/check/slice_clock_$(corner).txt) RUN_SCRIPT=$(abspath flow/slice/clock_insertion.tcl) \
	  RUN_LOG_NAME_STEM=clock_insertion_$(corner)) > $(HANDOFF)/check/slice_clock_$(corner).log 2>&1$(newline))

# Each view against its layout: the slice's abstract and timing views against the routed
# slice, the engine's abstract against its die and ports.
check_views = python3 scripts/check_views.py \
	--slice-def $(1)/dcoh_slice.def --slice-lef $(1)/dcoh_slice.lef \
	$(foreach corner,$(CORNER_NAMES),--slice-lib $(corner)=$(1)/dcoh_slice_$(corner).lib \
	  --slice-clock $(corner)=$(HANDOFF)/check/slice_clock_$(corner).txt) \
	--top-def $(1)/dcoh.def --top-lef $(1)/dcoh.lef $(foreach corner,$(CORNER_NAMES),--top-lib $(corner)=$(1)/dcoh_$(corner).lib) \
	$(call check_sdc,$(HANDOFF)/sdc)
check_sdc = --sdc-dir $(1) $(foreach config,$(HANDOFF_CONFIGS),--signoff $(config))

VIEWS_GOOD := $(HANDOFF)/check/good
VIEWS_BAD := $(HANDOFF)/check/bad
VIEWS_INPUTS := dcoh_slice.def:$(HANDOFF_SLICE)/final/dcoh_slice.def dcoh_slice.lef:$(HANDOFF)/lef/dcoh_slice.lef \
	$(foreach corner,$(CORNER_NAMES),dcoh_slice_$(corner).lib:$(HANDOFF)/lib/dcoh_slice_$(corner).lib) \
	dcoh.def:$(HANDOFF_TOP)/final/dcoh.def dcoh.lef:$(HANDOFF)/lef/dcoh.lef \
	$(foreach corner,$(CORNER_NAMES),dcoh_$(corner).lib:$(HANDOFF)/lib/dcoh_$(corner).lib)

check-views: $(HANDOFF_TARGETS) $(SLICE_CLOCKS)
	mkdir -p $(VIEWS_GOOD)
	$(foreach pair,$(VIEWS_INPUTS),ln -sf $(abspath $(lastword $(subst :, ,$(pair)))) $(VIEWS_GOOD)/$(firstword $(subst :, ,$(pair)))$(newline))
	$(call check_views,$(VIEWS_GOOD))

# The bad case: the same views, some edited by their own sed scripts in tests/cases/views_bad.
# The check must exit with 1 on it and list exactly the expected faults.
check-views-bad-fails: $(HANDOFF_TARGETS) $(SLICE_CLOCKS)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	$(foreach pair,$(VIEWS_INPUTS),$(if $(wildcard tests/cases/views_bad/$(firstword $(subst :, ,$(pair))).sed),\
	  sed -f tests/cases/views_bad/$(firstword $(subst :, ,$(pair))).sed $(lastword $(subst :, ,$(pair))) > $(VIEWS_BAD)/$(firstword $(subst :, ,$(pair))),\
	  ln -sf $(abspath $(lastword $(subst :, ,$(pair)))) $(VIEWS_BAD)/$(firstword $(subst :, ,$(pair))))$(newline))
	$(call check_views,$(VIEWS_BAD)) > $(VIEWS_BAD).txt || test $$? -eq 1
	sed -n 's/^FAIL \([^ ]*\):.*/\1/p' $(VIEWS_BAD).txt | diff - tests/cases/views_bad/expected.txt
	@echo "the view check fails on the bad case as expected"

# The engine keeps release 1.2's abstract, so that the chip takes either grade with no change
# at its level: size, class, pins in order, and each pin's direction and shapes. The check
# must also fail on a copy of that abstract with three known faults.
ENGINE_LEF_REFERENCE := tests/cases/engine_lef/release_1_2.lef
ENGINE_LEF_BAD := build/checks/engine_lef_bad

engine-lef-check: $(HANDOFF_TOP)/views/dcoh.lef
	python3 scripts/compare_lef.py $(ENGINE_LEF_REFERENCE) $<

engine-lef-bad-fails:
	mkdir -p $(ENGINE_LEF_BAD)
	sed -f tests/cases/engine_lef/bad.sed $(ENGINE_LEF_REFERENCE) > $(ENGINE_LEF_BAD)/dcoh.lef
	python3 scripts/compare_lef.py $(ENGINE_LEF_REFERENCE) $(ENGINE_LEF_BAD)/dcoh.lef > $(ENGINE_LEF_BAD)/out.txt || test $$? -eq 1
	diff $(ENGINE_LEF_BAD)/out.txt tests/cases/engine_lef/expected.txt
	@echo "the engine's LEF comparison fails on the bad case as expected"

# The constraints alone, which need no layout: the hand-off must hold every mode file that a
# sign-off configuration reads, equal to its source. The bad case leaves out one grade's
# mode file and edits a body.
HANDOFF_SDC_BAD := build/checks/handoff_sdc_bad

handoff-sdc: $(foreach file,$(HANDOFF_SDC),$(HANDOFF)/sdc/$(file))
	python3 scripts/check_views.py $(call check_sdc,$(HANDOFF)/sdc)

handoff-sdc-bad-fails:
	rm -rf $(HANDOFF_SDC_BAD)
	mkdir -p $(HANDOFF_SDC_BAD)/sdc
	$(foreach file,$(filter-out $(file < tests/cases/handoff_sdc/missing.txt),$(HANDOFF_SDC)),\
	  $(if $(wildcard tests/cases/handoff_sdc/$(file).sed),sed -f tests/cases/handoff_sdc/$(file).sed,cat) \
	  constraints/$(file) > $(HANDOFF_SDC_BAD)/sdc/$(file)$(newline))
	python3 scripts/check_views.py $(call check_sdc,$(HANDOFF_SDC_BAD)/sdc) > $(HANDOFF_SDC_BAD)/out.txt || test $$? -eq 1
	sed -n 's/^FAIL \([^ ]*\):.*/\1/p' $(HANDOFF_SDC_BAD)/out.txt | diff - tests/cases/handoff_sdc/expected.txt
	@echo "the hand-off's constraint check fails on the bad case as expected"
