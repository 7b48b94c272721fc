SLICE ?= build/flow/slice
TOP ?= build/flow/top
RTL_FILES ?= rtl/dcoh_pkg.sv $(filter-out rtl/dcoh_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS := build/checks
SCAN_BREAK ?= cut

.PHONY: xcheck xcheck-rtl xcheck-gate xcheck-bad scan-shift scan-shift-bad count-cells

xcheck: xcheck-rtl xcheck-gate

# release 1.2 names the patched RTL and its synthesis
XCHECK_RTL ?= $(RTL_FILES)
SLICE_SYNTH_NETLIST ?= $(SLICE)/synth/dcoh_slice.v

xcheck-rtl:
	tools/xcheck_run.sh xcheck $(CHECKS)/xcheck/rtl - $(XCHECK_RTL)

# the RTL spine with eight copies of the synthesized slice
xcheck-gate: $(SLICE_SYNTH_NETLIST)
	tools/xcheck_run.sh xcheck $(CHECKS)/xcheck/gate $< $(XCHECK_RTL)

# the bad case, which must fail, with the fatal flag of the spine left out of the reset
xcheck-bad:
	rm -rf $(CHECKS)/xcheck/bad
	mkdir -p $(CHECKS)/xcheck/bad
	cp -r rtl $(CHECKS)/xcheck/bad/
	cd $(CHECKS)/xcheck/bad && git apply --verbose $(CURDIR)/tests/cases/xcheck_bad/fatal_no_reset.patch
	tools/xcheck_run.sh xcheck $(CHECKS)/xcheck/bad/run - $(addprefix $(CHECKS)/xcheck/bad/,$(RTL_FILES))

scan-shift: $(SLICE)/def/3_3_place_gp.def
	tools/xcheck_run.sh scan $(CHECKS)/scan $(SLICE)/def/3_3_place_gp.v

# the bad case, which must fail, with one scan connection broken (SCAN_BREAK is cut, swap or enable)
scan-shift-bad: $(SLICE)/def/3_3_place_gp.def
	rm -rf $(CHECKS)/scan_bad
	mkdir -p $(CHECKS)/scan_bad
	python3 tests/cases/scan_broken/break_chain.py --mode $(SCAN_BREAK) $(SLICE)/def/3_3_place_gp.v $(CHECKS)/scan_bad/broken.v
	tools/xcheck_run.sh scan $(CHECKS)/scan_bad/run $(CHECKS)/scan_bad/broken.v

# the stitched top with the stitched slice in all eight places
SCAN_TOP_NETLIST ?= $(TOP)/def/3_3_place_gp.v
SCAN_SLICE_NETLIST ?= $(SLICE)/def/3_3_place_gp.v

.PHONY: scan-shift-top scan-shift-top-bad-fails

scan-shift-top:
	tools/xcheck_run.sh scan-shift-top $(CHECKS)/scan_top $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

# Each check below runs again on its bad input under tests/cases and must then report a
# missed target (exit 1) with the line given, and not merely fail to read its input.
define must_miss
	@mkdir -p $(CHECKS)/bad
	$(1) > $(CHECKS)/bad/$@.log 2>&1; status=$$?; cat $(CHECKS)/bad/$@.log; \
	  test $$status -eq 1 && grep -q '$(2)' $(CHECKS)/bad/$@.log && echo "$@: the check fails on its bad input, as it must"
endef

scan-shift-top-bad-fails:
	rm -rf $(CHECKS)/scan_top_bad
	mkdir -p $(CHECKS)/scan_top_bad
	python3 tests/cases/scan_top_broken/cut_slice_input.py $(SCAN_TOP_NETLIST) $(CHECKS)/scan_top_bad/broken.v
	$(call must_miss,tools/xcheck_run.sh scan-shift-top $(CHECKS)/scan_top_bad/run $(CHECKS)/scan_top_bad/broken.v $(SCAN_SLICE_NETLIST),SCAN chain 4: length .* 0 of 200 bits arrived)

# targets of the specification that the sign-off command does not judge, on the routed levels
SLICE_LEF ?= $(SLICE)/views/dcoh_slice.lef
SLICE_DEF ?= $(SLICE)/final/dcoh_slice.def
TOP_DEF ?= $(TOP)/final/dcoh.def
SLICE_REPORT ?= build/signoff/dcoh_slice/report.json
TOP_REPORT ?= build/signoff/dcoh/report.json
NETLISTS ?= --slice $(SLICE)/final/dcoh_slice.v --top $(TOP)/final/dcoh.v

.PHONY: slice-utilization channel-widths hold-buffer-share slvt-share ir-drop-sum
.PHONY: slice-utilization-bad-fails channel-widths-bad-fails hold-buffer-share-bad-fails slvt-share-bad-fails
.PHONY: ir-drop-sum-bad-fails count-cells-bad-fails

slice-utilization:
	python3 scripts/check_targets.py utilization --def $(SLICE_DEF)

channel-widths:
	python3 scripts/check_targets.py channels --def $(TOP_DEF) --lef $(SLICE_LEF)

hold-buffer-share:
	python3 scripts/check_targets.py hold-buffers --slice-def $(SLICE_DEF) --top-def $(TOP_DEF) --lef $(SLICE_LEF)

IR_SLICE_NAME ?= dcoh_slice
IR_TOP_NAME ?= dcoh

ir-drop-sum:
	python3 scripts/check_targets.py ir-sum --slice-report $(SLICE_REPORT) --top-report $(TOP_REPORT) \
	  --slice-name $(IR_SLICE_NAME) --top-name $(IR_TOP_NAME)

# The final netlists, or the synthesized ones while a level is not routed. These checks
# name no netlist as a prerequisite, so that they never start synthesis or the layout.
count-cells:
	python3 scripts/count_cells.py --check cells $(NETLISTS) --slice-synth $(SLICE_SYNTH_NETLIST) --top-synth $(TOP)/synth/dcoh.v

slvt-share:
	python3 scripts/count_cells.py --check slvt $(NETLISTS) --slice-synth $(SLICE_SYNTH_NETLIST) --top-synth $(TOP)/synth/dcoh.v

slice-utilization-bad-fails:
	$(call must_miss,python3 scripts/check_targets.py utilization --def tests/cases/utilization_bad/dcoh_slice.def,slice-utilization: FAIL)

channel-widths-bad-fails:
	$(call must_miss,python3 scripts/check_targets.py channels --def tests/cases/channels_bad/dcoh.def --lef $(SLICE_LEF),channel-widths: FAIL)

hold-buffer-share-bad-fails:
	$(call must_miss,python3 scripts/check_targets.py hold-buffers --slice-def tests/cases/hold_buffers_bad/dcoh_slice.def \
	  --top-def tests/cases/hold_buffers_bad/dcoh.def,hold-buffer-share slice 17)

ir-drop-sum-bad-fails:
	$(call must_miss,python3 scripts/check_targets.py ir-sum --slice-report tests/cases/ir_drop_bad/dcoh_slice.json \
	  --top-report tests/cases/ir_drop_bad/dcoh.json,ir-drop-sum: FAIL)

# the synthesized slice without its bias SRAM, and with every cell SLVT
count-cells-bad-fails:
	mkdir -p $(CHECKS)/bad
	sed -f tests/cases/count_cells_bad/drop_bias_sram.sed $(SLICE)/synth/dcoh_slice.v > $(CHECKS)/bad/slice_without_bias_sram.v
	$(call must_miss,python3 scripts/count_cells.py --slice $(CHECKS)/bad/slice_without_bias_sram.v --top $(TOP)/synth/dcoh.v,count-cells FAIL 32 macros)

slvt-share-bad-fails:
	mkdir -p $(CHECKS)/bad
	sed -f tests/cases/slvt_bad/all_slvt.sed $(SLICE)/synth/dcoh_slice.v > $(CHECKS)/bad/slice_slvt.v
	$(call must_miss,python3 scripts/count_cells.py --check slvt --slice $(CHECKS)/bad/slice_slvt.v --top $(TOP)/synth/dcoh.v,slvt-share FAIL SLVT)
