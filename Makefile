SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci function-slice function-top early-slice early-top model lock xcheck-bad-fails scan-shift-bad-fails

# checks run on every landing
CI_STEPS = lock function-slice function-top place-slice check-placed-slice check-floorplan equiv-slice early-slice \
	place-top check-floorplan-top early-top xcheck xcheck-bad-fails scan-shift scan-shift-bad-fails count-cells

ci:
	scripts/run_steps.sh $(CI_STEPS)

lock:
	$(SIGNOFF) lock

function-slice:
	$(SIGNOFF) run signoff/dcoh_slice.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function-slice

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
	$(SIGNOFF) run signoff/dcoh.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function-top

# protocol models, outside CI; the model checker is the Debian package rumur
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	model/murphi/run.sh build/murphi

include flow.mk
include tools/xcheck.mk
