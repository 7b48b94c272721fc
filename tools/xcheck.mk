SLICE ?= build/flow/slice
TOP ?= build/flow/top
RTL_FILES ?= rtl/dcoh_pkg.sv $(filter-out rtl/dcoh_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS := build/checks
SCAN_BREAK ?= cut

.PHONY: xcheck xcheck-rtl xcheck-gate xcheck-bad scan-shift scan-shift-bad count-cells

xcheck: xcheck-rtl xcheck-gate

xcheck-rtl:
	tools/xcheck_run.sh xcheck $(CHECKS)/xcheck/rtl - $(RTL_FILES)

# the RTL spine with eight copies of the synthesized slice
xcheck-gate: $(SLICE)/synth/dcoh_slice.v
	tools/xcheck_run.sh xcheck $(CHECKS)/xcheck/gate $< $(RTL_FILES)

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

count-cells: $(SLICE)/synth/dcoh_slice.v $(TOP)/synth/dcoh.v
	python3 scripts/count_cells.py --slice $(SLICE)/synth/dcoh_slice.v --top $(TOP)/synth/dcoh.v
