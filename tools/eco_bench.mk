POPPY ?= poppy
SIM_THREADS ?= 4
Q1_RELEASE := build/eco/q1_release
ECO_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
ECO_BENCH_FILES = tb/models/sram_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	tb/dcoh_ref_pkg.sv tb/dcoh_agent_pkg.sv tb/dcoh_test_pkg.sv tb/dcoh_tb.sv

.PHONY: q1-fails-on-release

# Release 1.2's testbench on release 1.1's RTL. The latency run must end with exit 1 and
# with the Q1 case as its only failed check, or the case does not show the finding.
q1-fails-on-release:
	rm -rf $(Q1_RELEASE)
	mkdir -p $(Q1_RELEASE)
	cp -r tb $(Q1_RELEASE)/tb
	cd $(Q1_RELEASE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	printf '%s\n' $(RTL_FILES) $(addprefix $(Q1_RELEASE)/,$(ECO_BENCH_FILES)) $(addprefix -v ,$(ECO_CELLS)) > $(Q1_RELEASE)/files.f
	@$(POPPY) sim -f $(Q1_RELEASE)/files.f --top dcoh_tb --seed 1 --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify +test=latency \
	  > $(Q1_RELEASE)/sim.log 2>&1; status=$$?; \
	  grep -E '^(BENCH|FIGURE|eight held slots)' $(Q1_RELEASE)/sim.log; \
	  echo "simulation exit $$status"; \
	  test $$status -eq 1 \
	  && grep -q '^BENCH FAIL eight held slots: a host read of a device-bias page in an idle bias set waited [0-9]* cycles' $(Q1_RELEASE)/sim.log \
	  && grep -q '^BENCH FAIL 1 checks failed' $(Q1_RELEASE)/sim.log \
	  && echo "$@: the latency run fails at the Q1 case alone, as it must on release 1.1"

# Release 1.2's testbench on release 1.2's RTL, both from the patched copy of eco.mk: the
# latency run must pass, the Q1 case included.
Q1_ECO := build/eco/q1_eco

.PHONY: q1-passes-on-eco
q1-passes-on-eco: eco-sources
	rm -rf $(Q1_ECO)
	mkdir -p $(Q1_ECO)
	printf '%s\n' $(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,$(ECO_BENCH_FILES)) $(addprefix -v ,$(ECO_CELLS)) > $(Q1_ECO)/files.f
	@$(POPPY) sim -f $(Q1_ECO)/files.f --top dcoh_tb --seed 1 --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify +test=latency \
	  > $(Q1_ECO)/sim.log 2>&1; status=$$?; \
	  grep -E '^(BENCH|FIGURE|eight held slots)' $(Q1_ECO)/sim.log; \
	  echo "simulation exit $$status"; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(Q1_ECO)/sim.log \
	  && echo "$@: the latency run passes, the Q1 case included"
