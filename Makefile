SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci cell-classes function-slice-eco function-top-eco signoff signoff-1.1 signoff-slice signoff-top signoff-slice-eco signoff-top-eco function-slice function-top early-slice early-top model lock xcheck-bad-fails scan-shift-bad-fails

# Checks run on every landing, in three lanes side by side within 15 cores: the two
# function runs of the released RTL (release 1.2's patched copy) and the Q1 case's run on
# release 1.1's RTL, and the flow through global placement with the checks on its results.
CI_FLOW_STEPS = place-slice check-placed-slice check-floorplan equiv-slice early-slice \
	place-top check-floorplan-top early-top xcheck xcheck-bad-fails scan-shift scan-shift-bad-fails count-cells \
	scan-shift-top scan-shift-top-bad-fails slvt-share slvt-share-bad-fails count-cells-bad-fails \
	slice-utilization-bad-fails channel-widths-bad-fails hold-buffer-share-bad-fails ir-drop-sum-bad-fails \
	flat-timing-bad-fails clock-figures-bad-fails eco-lef-bad-fails

# CI places the top level from the placed slice's abstract, so that it needs no routed slice
ci: export SLICE_VIEW_STAGE = 3_3_place_gp
ci:
	scripts/run_lanes.sh "JOBS=6 function-top-eco" "JOBS=4 lock function-slice-eco q1-fails-on-release q1-passes-on-eco" \
	  "LAYOUT_CORES=5 JOBS=5 $(CI_FLOW_STEPS)"

# Release 1.2: every level from a clean checkout to GDS (release 1.1's layouts, then the
# ECO on its routed slice), the sign-off command on each released level (the slice first),
# then the project's own checks on the patched layouts. Outside CI.
SIGNOFF_STEPS = eco-frozen-check signoff-slice-eco signoff-top-eco flat-timing clock-figures scan-shift-top \
	slice-utilization channel-widths hold-buffer-share slvt-share count-cells ir-drop-sum xcheck
ECO_CHECK_SETTINGS = SCAN_TOP_NETLIST=build/eco/top/final/dcoh.v SCAN_SLICE_NETLIST=build/eco/slice/final/dcoh_slice.v \
	FLAT_SLICE_NETLIST=build/signoff/dcoh_slice_eco/layout/final.v FLAT_TOP_NETLIST=build/signoff/dcoh_eco/layout/final.v \
	FLAT_SLICE_SPEF_slow=build/signoff/dcoh_slice_eco/parasitics/SS.spef FLAT_SLICE_SPEF_fast=build/signoff/dcoh_slice_eco/parasitics/FF.spef \
	FLAT_TOP_SPEF_slow=build/signoff/dcoh_eco/parasitics/SS.spef FLAT_TOP_SPEF_fast=build/signoff/dcoh_eco/parasitics/FF.spef \
	SLICE_DEF=build/eco/slice/final/dcoh_slice.def SLICE_LEF=build/eco/slice/views/dcoh_slice.lef \
	TOP_DEF=build/eco/top/final/dcoh.def SLICE_REPORT=build/signoff/dcoh_slice_eco/report.json \
	TOP_REPORT=build/signoff/dcoh_eco/report.json IR_SLICE_NAME=dcoh_slice_eco IR_TOP_NAME=dcoh_eco \
	"NETLISTS=--slice build/eco/slice/final/dcoh_slice.v --top build/eco/top/final/dcoh.v" \
	SLICE_SYNTH_NETLIST=build/eco/synth/dcoh_slice.v "XCHECK_RTL=$(ECO_RTL_FILES)"

signoff:
	scripts/run_steps.sh $(ECO_CHECK_SETTINGS) $(SIGNOFF_STEPS)

# release 1.1's levels and checks, as that release signed them off
SIGNOFF_STEPS_1_1 = signoff-slice signoff-top flat-timing clock-figures scan-shift-top slice-utilization \
	channel-widths hold-buffer-share slvt-share count-cells ir-drop-sum xcheck

signoff-1.1:
	SCAN_TOP_NETLIST=build/flow/top/final/dcoh.v SCAN_SLICE_NETLIST=build/flow/slice/final/dcoh_slice.v \
	  scripts/run_steps.sh $(SIGNOFF_STEPS_1_1)

signoff-slice-eco: eco-sources eco-slice eco-views
	$(SIGNOFF) run signoff/dcoh_slice_eco.toml -j $(JOBS) $(SIGNOFF_ARGS)

signoff-top-eco: eco-sources eco-top
	$(SIGNOFF) run signoff/dcoh_eco.toml -j $(JOBS) $(SIGNOFF_ARGS)

# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
signoff-slice: route-slice views-slice
	$(SIGNOFF) run signoff/dcoh_slice.toml -j $(JOBS) $(SIGNOFF_ARGS)

signoff-top: final-top
	$(SIGNOFF) run signoff/dcoh.toml -j $(JOBS) $(SIGNOFF_ARGS)

lock:
	$(SIGNOFF) lock

function-slice:
	$(SIGNOFF) run signoff/dcoh_slice.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function-slice

early-slice: place-slice
	$(SIGNOFF) run signoff/dcoh_slice.toml -j $(JOBS) --early build/flow/slice/def/3_3_place_gp.def --out build/signoff/early-slice

early-top: synth-top
	$(SIGNOFF) run signoff/dcoh.toml -j $(JOBS) --early build/flow/top/synth/dcoh.v --out build/signoff/early-top

# the own checks must fail on their bad inputs
xcheck-bad-fails:
	! $(MAKE) --no-print-directory xcheck-bad

scan-shift-bad-fails:
	! $(MAKE) --no-print-directory scan-shift-bad

function-top:
	$(SIGNOFF) run signoff/dcoh.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function-top

# the function of release 1.2: the patched RTL with the patched testbench and its mutants
function-slice-eco: eco-sources
	$(SIGNOFF) run signoff/dcoh_slice_eco.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function-slice-eco

function-top-eco: eco-sources
	$(SIGNOFF) run signoff/dcoh_eco.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function-top-eco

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
include tools/eco_bench.mk


# cells of the routed levels by the step that added them, for runs/cell_count.rst
cell-classes:
	mkdir -p build/checks
	python3 scripts/cell_classes.py --synth build/flow/slice/synth/dcoh_slice.v \
	  --routed build/flow/slice/final/dcoh_slice.v --title "dcoh_slice, one slice" > build/checks/cell_classes.rst
	python3 scripts/cell_classes.py --synth build/flow/top/synth/dcoh.v \
	  --routed build/flow/top/final/dcoh.v --title "dcoh, spine cells" >> build/checks/cell_classes.rst
	cat build/checks/cell_classes.rst
