SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: ci function-slice function-top early-slice early-top model signoff lock

# checks run on every landing
CI_STEPS = lock function-slice function-top place-slice check-floorplan eqcheck-slice early-slice early-top

ci:
	scripts/run_steps.sh $(CI_STEPS)

lock:
	$(SIGNOFF) lock

function-slice:
	$(SIGNOFF) run signoff/dcoh_slice.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function-slice

function-top:
	$(SIGNOFF) run signoff/dcoh.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function-top

model:
	model/murphi/run.sh

-include flow.mk
