SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci ci-flow cell-classes ir-drop-sum-1ghz signoff signoff-slice signoff-top signoff-slice-1ghz signoff-top-1ghz function-slice function-top early-slice early-top early-slice-1ghz early-top-1ghz model lock xcheck-bad-fails scan-shift-bad-fails edge-budgets-bad-fails \
	spare-cells spare-cells-bad-fails

# Checks run on every landing, in three lanes side by side within 15 cores: the function
# runs of both levels, and the flow through global placement with the checks on its results.
# Once both levels are placed, the flow lane splits in three, since each engine-level scan
# shift takes a single core for about 15 minutes.
CI_PLACE_STEPS = place-slice check-placed-slice check-floorplan equiv-slice place-top check-floorplan-top
CI_CHECK_STEPS = early-slice early-slice-1ghz early-top early-top-1ghz xcheck xcheck-bad-fails scan-shift \
	scan-shift-bad-fails count-cells slvt-share slvt-share-bad-fails count-cells-bad-fails \
	slice-utilization-bad-fails channel-widths-bad-fails hold-buffer-share-bad-fails ir-drop-sum-bad-fails \
	flat-timing-bad-fails clock-figures-bad-fails eco-lef-bad-fails engine-lef-bad-fails edge-budgets-bad-fails \
	spare-cells-bad-fails handoff-sdc handoff-sdc-bad-fails

# CI places the top level from the placed slice's abstract, so that it needs no routed slice
ci: export SLICE_VIEW_STAGE = 3_3_place_gp
ci:
	scripts/run_lanes.sh "JOBS=6 function-top" "JOBS=4 lock function-slice" "ci-flow"

ci-flow:
	status=0; scripts/run_steps.sh LAYOUT_CORES=5 JOBS=5 $(CI_PLACE_STEPS) || status=1; \
	  LANE_LOGS=build/lanes/flow scripts/run_lanes.sh scan-shift-top scan-shift-top-bad-fails \
	  "JOBS=3 $(CI_CHECK_STEPS)" || status=1; exit $$status

# Every level from a clean checkout to GDS, built once at 1.000 ns; the sign-off command on
# each level at both grades, in two lanes (each grade's slice before its top); then the
# project's own checks on the routed layouts. Outside CI. A functional ECO (eco.mk) joins
# these steps only while eco/ holds its patches.
SIGNOFF_BUILD = route-slice views-slice final-top views-top
SIGNOFF_LANES = "JOBS=7 run-signoff-dcoh_slice run-signoff-dcoh" "JOBS=7 run-signoff-dcoh_slice_1ghz run-signoff-dcoh_1ghz"
SIGNOFF_CHECKS = flat-timing flat-timing-1ghz clock-figures scan-shift-top slice-utilization channel-widths hold-buffer-share \
	slvt-share count-cells ir-drop-sum ir-drop-sum-1ghz xcheck engine-lef-check edge-budgets spare-cells

signoff:
	scripts/run_steps.sh $(SIGNOFF_BUILD)
	status=0; scripts/run_lanes.sh $(SIGNOFF_LANES) || status=1; \
	  SCAN_TOP_NETLIST=build/flow/top/final/dcoh.v SCAN_SLICE_NETLIST=build/flow/slice/final/dcoh_slice.v \
	  scripts/run_steps.sh $(SIGNOFF_CHECKS) || status=1; exit $$status

# one configuration on the layouts as they stand, with no build step, so that lanes side by
# side never rebuild a stage
run-signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(JOBS) $(SIGNOFF_ARGS)

signoff-slice: route-slice views-slice
	$(MAKE) --no-print-directory run-signoff-dcoh_slice

signoff-top: final-top
	$(MAKE) --no-print-directory run-signoff-dcoh

signoff-slice-1ghz: route-slice views-slice
	$(MAKE) --no-print-directory run-signoff-dcoh_slice_1ghz

signoff-top-1ghz: final-top
	$(MAKE) --no-print-directory run-signoff-dcoh_1ghz

# the drop sum at 1 GHz power, from the 1 GHz runs of both levels
ir-drop-sum-1ghz:
	$(MAKE) --no-print-directory ir-drop-sum IR_SLICE_NAME=dcoh_slice_1ghz IR_TOP_NAME=dcoh_1ghz \
	  SLICE_REPORT=build/signoff/dcoh_slice_1ghz/report.json TOP_REPORT=build/signoff/dcoh_1ghz/report.json

lock:
	$(SIGNOFF) lock

function-slice:
	$(SIGNOFF) run signoff/dcoh_slice.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function-slice

early-slice: place-slice
	$(SIGNOFF) run signoff/dcoh_slice.toml -j $(JOBS) --early build/flow/slice/def/3_3_place_gp.def --out build/signoff/early-slice

early-top: synth-top
	$(SIGNOFF) run signoff/dcoh.toml -j $(JOBS) --early build/flow/top/synth/dcoh.v --out build/signoff/early-top

early-slice-1ghz: place-slice
	$(SIGNOFF) run signoff/dcoh_slice_1ghz.toml -j $(JOBS) --early build/flow/slice/def/3_3_place_gp.def --out build/signoff/early-slice-1ghz

early-top-1ghz: synth-top
	$(SIGNOFF) run signoff/dcoh_1ghz.toml -j $(JOBS) --early build/flow/top/synth/dcoh.v --out build/signoff/early-top-1ghz

# the own checks must fail on their bad inputs
# The slice budget check on a made-up case: a bus whose spine part exceeds its budget, a
# pin that the slice's run leaves untimed, and a negative flat slack must each fail.
edge-budgets-bad-fails:
	mkdir -p build/checks
	! python3 scripts/edge_budgets.py tests/cases/edge_budgets/budgets.sdc tests/cases/edge_budgets/slice.txt \
	  tests/cases/edge_budgets/flat.txt > build/checks/edge_budgets_bad.txt
	awk '/^FAIL u_/ { print; next } /FAIL/ && !/^FAIL/ { print $$1, "FAIL" }' build/checks/edge_budgets_bad.txt \
	  | diff - tests/cases/edge_budgets/expected.txt
	@echo "the slice budget check fails on the bad case as expected"

# Spare-cell islands of both routed levels. Both levels are checked even when the first fails.
# The top level's trunk buffers stand in the channels between slices, where no logic is.
SPARE_SLICE_UNITS = u_tracker u_flip u_s1 u_lookup u_write_buffer u_lanes u_ord u_rsp u_biq u_regs
SPARE_TOP_UNITS = u_ingress u_bi_merge u_rsp_merge u_mem0_merge u_mem1_merge u_spine_regs u_flip_seq
spare-cells:
	mkdir -p build/checks
	status=0; \
	  python3 scripts/spare_cells.py --level slice --distance 20 --def $(SLICE_DEF) $(addprefix --unit ,$(SPARE_SLICE_UNITS)) \
	  > build/checks/spare_cells.txt || status=1; \
	  python3 scripts/spare_cells.py --level top --distance 50 --def $(TOP_DEF) --lef $(SLICE_LEF) $(addprefix --unit ,$(SPARE_TOP_UNITS)) \
	  --exempt 'clk_trunk_[0-9]+$$' >> build/checks/spare_cells.txt || status=1; \
	  cat build/checks/spare_cells.txt; exit $$status

# The spare-cell check on a made-up slice: the good layout must pass, and bad.sed's spare
# input on a logic net, spare output on a net and xor2 spare out of reach must each be reported.
spare-cells-bad-fails:
	mkdir -p build/checks/spare_cells
	python3 scripts/spare_cells.py --level slice --distance 20 --def tests/cases/spare_cells/good.def
	sed -f tests/cases/spare_cells/bad.sed tests/cases/spare_cells/good.def > build/checks/spare_cells/bad.def
	python3 scripts/spare_cells.py --level slice --distance 20 --def build/checks/spare_cells/bad.def \
	  > build/checks/spare_cells/bad.txt || test $$? -eq 1
	grep FAIL build/checks/spare_cells/bad.txt | diff - tests/cases/spare_cells/expected.txt
	@echo "the spare-cell check passes on the good case and fails on the bad one as expected"

xcheck-bad-fails:
	! $(MAKE) --no-print-directory xcheck-bad

scan-shift-bad-fails:
	! $(MAKE) --no-print-directory scan-shift-bad

function-top:
	$(SIGNOFF) run signoff/dcoh.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function-top

# protocol models, outside CI; the model checker is the Debian package rumur
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	model/murphi/run.sh build/murphi

include flow.mk
include flow_top.mk
include eco.mk
include handoff.mk
include tools/xcheck.mk
include tools/flat.mk


# cell area and count of the routed levels by the step that added them, for runs/cell_count.rst
cell-classes:
	mkdir -p build/checks
	python3 scripts/cell_classes.py --synth $(SLICE)/synth/dcoh_slice.v --def $(SLICE_DEF) \
	  --title "dcoh_slice, one slice" > build/checks/cell_classes.rst
	python3 scripts/cell_classes.py --synth $(TOP)/synth/dcoh.v --def $(TOP_DEF) --lef $(SLICE_LEF) \
	  --title "dcoh, spine cells" >> build/checks/cell_classes.rst
	cat build/checks/cell_classes.rst
