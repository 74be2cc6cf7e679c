# The project's own checks beside the sign-off command, included by the top Makefile
# Each check judges the databases that exist and fails on a miss or when it cannot run.

CHECKS := $(AGR_BUILD)/checks
CHECK_THREADS ?= 4

export CHECK_THREADS

.PHONY: own-checks scan-sim xprop-sim targets-check
.PHONY: own-checks-cases scan-sim-case xprop-sim-case targets-check-case clock-leaf-case floorplan-check-case \
  floorplan-shrunk-case

own-checks: scan-sim xprop-sim targets-check

# Scan shift through all 16 chains of the latest routed or placed netlist
scan-sim:
	SCAN_WORK=$(CHECKS)/scan scripts/scan_shift_sim.sh

# No unknown control output after reset, four-state RTL simulation
xprop-sim:
	XPROP_WORK=$(CHECKS)/xprop scripts/xprop_sim.sh

# Size, utilization, Vt mix and clock arrival at the port flops and macros
targets-check:
	@mkdir -p $(CHECKS)
	@openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/check_targets.tcl > $(CHECKS)/targets.log 2>&1; \
	  status=$$?; grep -v "^\[WARNING STA-1" $(CHECKS)/targets.log; exit $$status

# Each check on its bad input from tests/cases. A case target passes only when
# the check refuses the input.
own-checks-cases: scan-sim-case xprop-sim-case targets-check-case floorplan-check-case floorplan-shrunk-case

scan-sim-case:
	@mkdir -p $(CHECKS)/cases
	AGR_CASE_IN=$$(ls $(AGR_BUILD)/7_eco.odb $(AGR_BUILD)/6_final.odb $(AGR_BUILD)/5_route.odb $(AGR_BUILD)/4_cts.odb \
	  $(AGR_BUILD)/3_place.odb 2>/dev/null | head -1) AGR_CASE_CHAINS=$(AGR_BUILD)/scan_chains.txt \
	  AGR_CASE_OUT=$(CHECKS)/cases/scan_si_swapped.odb \
	  openroad -no_splash -exit -threads 1 tests/cases/scan_si_swapped.tcl > $(CHECKS)/cases/scan_si_swapped.log 2>&1
	@grep "^swapped" $(CHECKS)/cases/scan_si_swapped.log
	@if SCAN_WORK=$(CHECKS)/cases/scan scripts/scan_shift_sim.sh $(CHECKS)/cases/scan_si_swapped.odb; then \
	  echo "scan-sim-case: the broken chain passed"; exit 1; else echo "scan-sim-case: refused as it must be"; fi

xprop-sim-case:
	@if XPROP_WORK=$(CHECKS)/cases/xprop scripts/xprop_sim.sh \
	  rtl/agr_egress.v=tests/cases/xprop_req_valid_no_reset.v; then \
	  echo "xprop-sim-case: the missing reset passed"; exit 1; else echo "xprop-sim-case: refused as it must be"; fi

targets-check-case: clock-leaf-case
	@if CHECK_PARTS=size CHECK_SYNTH_REPORT=tests/cases/synth_size_over_ceiling.txt \
	  openroad -no_splash -exit -threads 1 scripts/check_targets.tcl; then \
	  echo "targets-check-case: the oversized report passed"; exit 1; else echo "targets-check-case: refused as it must be"; fi

# A clock leaf buffer 50 um from its registers
clock-leaf-case: $(AGR_BUILD)/4_cts.odb
	@mkdir -p $(CHECKS)/cases
	@AGR_CASE_IN=$(AGR_BUILD)/4_cts.odb AGR_CASE_OUT=$(CHECKS)/cases/clock_leaf_far_4_cts.odb \
	  openroad -no_splash -exit -threads 1 tests/cases/clock_leaf_far.tcl > $(CHECKS)/cases/clock_leaf_far.log 2>&1
	@grep "^moved" $(CHECKS)/cases/clock_leaf_far.log
	@if CHECK_PARTS=clocks CHECK_DB=$(CHECKS)/cases/clock_leaf_far_4_cts.odb \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/check_targets.tcl > $(CHECKS)/cases/clock_leaf_far_check.log 2>&1; then \
	  echo "clock-leaf-case: the far leaf buffer passed"; exit 1; \
	  else grep "^MISS" $(CHECKS)/cases/clock_leaf_far_check.log; echo "clock-leaf-case: refused as it must be"; fi

floorplan-check-case:
	@if openroad -python scripts/check_floorplan.py --db $(AGR_BUILD)/3_1_global.odb \
	  --frozen-outline 270.00 136.08 265.68 131.76; then \
	  echo "floorplan-check-case: a die wider than the frozen outline passed"; exit 1; \
	  else echo "floorplan-check-case: refused as it must be"; fi

# An outline one 2.16 um step lower than the frozen one, which the check must
# refuse as not the frozen outline
floorplan-shrunk-case: $(AGR_BUILD)/3_1_global.odb
	@mkdir -p $(CHECKS)/cases
	@AGR_CASE_IN=$(AGR_BUILD)/3_1_global.odb AGR_CASE_OUT=$(CHECKS)/cases/outline_shrunk.odb \
	  openroad -no_splash -exit -threads 1 tests/cases/outline_shrunk.tcl > $(CHECKS)/cases/outline_shrunk.log 2>&1
	@grep "^shrunk" $(CHECKS)/cases/outline_shrunk.log
	@if openroad -python scripts/check_floorplan.py --db $(CHECKS)/cases/outline_shrunk.odb \
	  --floorplan-report $(AGR_BUILD)/reports/floorplan_size.txt > $(CHECKS)/cases/outline_shrunk_check.log 2>&1; then \
	  cat $(CHECKS)/cases/outline_shrunk_check.log; echo "floorplan-shrunk-case: the smaller outline passed"; exit 1; \
	elif grep "^MISS die .* is not the frozen" $(CHECKS)/cases/outline_shrunk_check.log; then \
	  echo "floorplan-shrunk-case: refused as it must be"; \
	else cat $(CHECKS)/cases/outline_shrunk_check.log; echo "floorplan-shrunk-case: refused for another reason"; exit 1; fi
