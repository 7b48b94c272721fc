# Flat timing and clock figures in laypnr, one session for each corner and mode: flat-timing
# at 1.176 ns (func) and in the shift mode, flat-timing-1ghz in the functional mode at
# 1.000 ns (func_1ghz). The inputs default to what the sign-off runs of both levels leave.

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= laypnr
FLAT := build/flat
FLAT_THREADS ?= 4

FLAT_SIGNOFF ?= build/signoff
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/dcoh_slice/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/dcoh/layout/final.v
FLAT_SLICE_SPEF_slow ?= $(FLAT_SIGNOFF)/dcoh_slice/parasitics/SS.spef
FLAT_SLICE_SPEF_fast ?= $(FLAT_SIGNOFF)/dcoh_slice/parasitics/FF.spef
FLAT_TOP_SPEF_slow ?= $(FLAT_SIGNOFF)/dcoh/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_SIGNOFF)/dcoh/parasitics/FF.spef
FLAT_SDC_func ?= constraints/dcoh_func.sdc
FLAT_SDC_func_1ghz ?= constraints/dcoh_1ghz_func.sdc
FLAT_SDC_shift ?= constraints/dcoh_shift.sdc
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift

# propagated behind the trees, ideal for placed levels
FLAT_CLOCKS ?= propagated

# Each corner's Liberty as the slice's flow lists it: three threshold voltages and the
# SRAMs. It is asked for in the recipe, since the flow's make exports every variable.
FLAT_LIB_LIST_slow := SLOW_LIB_FILES
FLAT_LIB_LIST_fast := FAST_LIB_FILES
flat_libs = MAKEFLAGS= MAKEFILES= $(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/slice/config.mk) \
	print-$(FLAT_LIB_LIST_$(1)) | sed 's/^[^:]*: //'

FLAT_INPUTS = $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(FLAT_SLICE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner)))

# One session, then its summary or, if it wrote none, the end of its log:
# $(call flat_session,SCRIPT,CORNER,MODE,OUT_DIR,SUMMARY)
define flat_session
FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_OUT=$(4) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(FLAT_SDC_$(3)) \
  FLAT_LIBS="$$($(call flat_libs,$(2)))" SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
  $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) $(1) > $(4)/$(5).log 2>&1 || status=1; \
  if [ -s $(4)/$(5).txt ]; then cat $(4)/$(5).txt; else tail -n 20 $(4)/$(5).log; status=1; fi; echo;
endef

.PHONY: flat-timing flat-timing-1ghz clock-figures flat-timing-bad clock-figures-bad flat-timing-bad-fails clock-figures-bad-fails

FLAT_TIMING_OUT ?= $(FLAT)/timing
flat-timing: $(FLAT_INPUTS)
	rm -rf $(FLAT_TIMING_OUT)
	mkdir -p $(FLAT_TIMING_OUT)
	@status=0; $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call flat_session,flow/flat_timing.tcl,$(corner),$(mode),$(FLAT_TIMING_OUT),$(corner)-$(mode)))) exit $$status

flat-timing-1ghz:
	$(MAKE) --no-print-directory flat-timing FLAT_MODES=func_1ghz FLAT_TIMING_OUT=$(FLAT)/timing_1ghz

FLAT_CLOCKS_OUT ?= $(FLAT)/clocks
clock-figures: $(FLAT_INPUTS)
	rm -rf $(FLAT_CLOCKS_OUT)
	mkdir -p $(FLAT_CLOCKS_OUT)
	@status=0; $(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,flow/clock_report.tcl,$(corner),func,$(FLAT_CLOCKS_OUT),clock-$(corner))) exit $$status

# The bad case: eight slices of a few registers each, with the clock of u_slice7 behind
# eight more buffers. Both checks must fail on it, for the reasons listed.
FLAT_BAD := FLAT_SLICE_NETLIST=tests/cases/clocks_bad/slice.v FLAT_TOP_NETLIST=tests/cases/clocks_bad/top.v \
	FLAT_SLICE_SPEF_slow= FLAT_SLICE_SPEF_fast= FLAT_TOP_SPEF_slow= FLAT_TOP_SPEF_fast= \
	FLAT_SDC_func=tests/cases/clocks_bad/skewed.sdc FLAT_CORNERS=slow FLAT_MODES=func FLAT_CLOCKS=propagated

flat-timing-bad:
	$(MAKE) --no-print-directory flat-timing $(FLAT_BAD) FLAT_TIMING_OUT=$(FLAT)/bad/timing

clock-figures-bad:
	$(MAKE) --no-print-directory clock-figures $(FLAT_BAD) FLAT_CLOCKS_OUT=$(FLAT)/bad/clocks

flat-timing-bad-fails:
	! $(MAKE) --no-print-directory flat-timing-bad
	grep -E '^(hold|u_slice|host_req_ready)' $(FLAT)/bad/timing/slow-func.txt | grep -E -- ' -[0-9]' | cut -d' ' -f1 \
	  | diff - tests/cases/clocks_bad/expected_timing.txt
	@echo "flat timing fails on the bad case as expected"

clock-figures-bad-fails:
	! $(MAKE) --no-print-directory clock-figures-bad
	sed -n 's/^\(.*[a-z]\)  *[0-9.]* ps  limit .* FAIL .*/\1/p' $(FLAT)/bad/clocks/clock-slow.txt \
	  | diff - tests/cases/clocks_bad/expected_clocks.txt
	@echo "the clock figures fail on the bad case as expected"

# Worst setup slack into the tracker at the slow corner, on one slice netlist and its
# sign-off extraction: release 1.2's by default, release 1.1's with the variables set.
WAKE_NETLIST ?= build/signoff/dcoh_slice/layout/final.v
WAKE_SPEF ?= build/signoff/dcoh_slice/parasitics/SS.spef
WAKE_OUT ?= build/checks/wake_path

.PHONY: wake-path
wake-path:
	rm -rf $(WAKE_OUT)
	mkdir -p $(WAKE_OUT)
	FLAT_LIBS="$$($(call flat_libs,slow))" SLICE_NETLIST=$(WAKE_NETLIST) SLICE_SPEF=$(WAKE_SPEF) PROJECT_ROOT=$(CURDIR) \
	  WAKE_REPORT=$(WAKE_OUT)/summary.txt $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) flow/wake_path.tcl > $(WAKE_OUT)/paths.txt 2>&1
	cat $(WAKE_OUT)/summary.txt

# Setup endpoints of each level below GROUPS_LIMIT ps at the slow corner, grouped by unit and
# register, on a sign-off run's final netlist and extraction (the 1 GHz runs by default).
GROUPS_LIMIT ?= 0
GROUPS_SLICE ?= dcoh_slice_1ghz
GROUPS_TOP ?= dcoh_1ghz
GROUPS_OUT ?= $(FLAT)/groups

.PHONY: slack-groups
slack-groups:
	mkdir -p $(GROUPS_OUT)
	SLOW_LIBS="$$($(call flat_libs,slow))" NETLIST=$(FLAT_SIGNOFF)/$(GROUPS_SLICE)/layout/final.v TOP=dcoh_slice \
	  SPEF=$(FLAT_SIGNOFF)/$(GROUPS_SLICE)/parasitics/SS.spef SDC=constraints/dcoh_slice_1ghz_func.sdc SLACK_LIMIT=$(GROUPS_LIMIT) \
	  GROUPS_REPORT=$(GROUPS_OUT)/slice.txt $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) flow/slack_groups.tcl > $(GROUPS_OUT)/slice.log 2>&1
	SLOW_LIBS="$$($(call flat_libs,slow)) build/flow/slice/views/dcoh_slice_slow.lib" NETLIST=$(FLAT_SIGNOFF)/$(GROUPS_TOP)/layout/final.v TOP=dcoh \
	  SPEF=$(FLAT_SIGNOFF)/$(GROUPS_TOP)/parasitics/SS.spef SDC=constraints/dcoh_1ghz_func.sdc SLACK_LIMIT=$(GROUPS_LIMIT) \
	  GROUPS_REPORT=$(GROUPS_OUT)/top.txt $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) flow/slack_groups.tcl > $(GROUPS_OUT)/top.log 2>&1
	cat $(GROUPS_OUT)/slice.txt $(GROUPS_OUT)/top.txt

# Clock arrivals of the port registers against the engine's and the spine's mean, with their
# clock paths and the worst input paths, at both corners at 1.000 ns (flow/port_clocks.tcl).
PORT_CLOCKS_OUT ?= $(FLAT)/port_clocks
.PHONY: port-clocks
port-clocks: $(FLAT_INPUTS)
	rm -rf $(PORT_CLOCKS_OUT)
	mkdir -p $(PORT_CLOCKS_OUT)
	@status=0; $(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,flow/port_clocks.tcl,$(corner),func_1ghz,$(PORT_CLOCKS_OUT),port-clocks-$(corner)-func_1ghz)) exit $$status

# Worst setup slack through each slice data pin at the slow corner at 1.000 ns, in the
# slice's own run and in the flat run, and the outside budget that each interface needs
# (flow/edge_slacks.tcl, scripts/edge_budgets.py).
EDGE_OUT ?= $(FLAT)/edge_budgets
EDGE_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/dcoh_slice_1ghz/layout/final.v
EDGE_SLICE_SPEF ?= $(FLAT_SIGNOFF)/dcoh_slice_1ghz/parasitics/SS.spef
.PHONY: edge-budgets
edge-budgets: $(FLAT_INPUTS)
	rm -rf $(EDGE_OUT)
	mkdir -p $(EDGE_OUT)
	EDGE_LEVEL=slice EDGE_OUT=$(EDGE_OUT)/slice.txt EDGE_SDC=constraints/dcoh_slice_1ghz_func.sdc FLAT_LIBS="$$($(call flat_libs,slow))" \
	  SLICE_NETLIST=$(EDGE_SLICE_NETLIST) SLICE_SPEF=$(EDGE_SLICE_SPEF) \
	  $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) flow/edge_slacks.tcl > $(EDGE_OUT)/slice.log 2>&1
	EDGE_LEVEL=flat EDGE_OUT=$(EDGE_OUT)/flat.txt FLAT_CORNER=slow FLAT_MODE=func_1ghz FLAT_SDC=$(FLAT_SDC_func_1ghz) \
	  FLAT_LIBS="$$($(call flat_libs,slow))" SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  SLICE_SPEF=$(FLAT_SLICE_SPEF_slow) TOP_SPEF=$(FLAT_TOP_SPEF_slow) \
	  $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) flow/edge_slacks.tcl > $(EDGE_OUT)/flat.log 2>&1
	python3 scripts/edge_budgets.py constraints/dcoh_slice.sdc $(EDGE_OUT)/slice.txt $(EDGE_OUT)/flat.txt > $(EDGE_OUT)/budgets.txt; \
	  status=$$?; cat $(EDGE_OUT)/budgets.txt; exit $$status
