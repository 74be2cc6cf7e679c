# Failed-peer mask ECO, included by the top Makefile
# The frozen sources are copied to build/eco/src and patched there. The copy
# is redone when the content of a patch or a base file changes.

ECO_SRC := build/eco/src
ECO_STAMPS := build/eco/stamps
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/formal.patch eco/tb.patch
ECO_BASE = $(shell find rtl model tb formal -type f | LC_ALL=C sort) design.json
ECO_MODEL_CPUS ?= 0-3

.PHONY: eco-sources eco-model eco-synth
FORCE:

eco-sources: $(ECO_SRC)/applied

$(ECO_STAMPS)/sources: FORCE
	@sh flow/stamp.sh $@ eco/eco.mk $(ECO_PATCHES) $(ECO_BASE)

# A patch must apply exactly, without offset or fuzz, or the copy is dropped.
$(ECO_SRC)/applied: $(ECO_STAMPS)/sources
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb formal design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  if ! patch -p1 -d $(ECO_SRC) -F 0 --forward --batch --no-backup-if-mismatch < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	     || grep -Eq "offset|fuzz|FAILED|Skipping|Reversed" $(ECO_SRC)/patch.log; then \
	    cat $(ECO_SRC)/patch.log; echo "eco-sources: $$patch does not apply cleanly"; rm -rf $(ECO_SRC); exit 1; \
	  fi; \
	  echo "eco-sources: applied $$patch"; \
	done
	@rm -f $(ECO_SRC)/patch.log
	@touch $@

# Bank pipeline model with the mask, on four CPUs
eco-model: eco-sources
	taskset -c $(ECO_MODEL_CPUS) bash $(ECO_SRC)/formal/run.sh build/eco/model $(ECO_SRC)/formal/agr_bank_pipeline.m

# Synthesis of the patched RTL into build/eco/agr
eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth AGR_BUILD=build/eco/agr AGR_RTL="$$(ls $(ECO_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')"

ifneq ($(AGR_BUILD),build/eco/agr)
# Physical ECO on the routed base database, into the synthesis folder. The
# rules stand aside when make runs the base flow on that folder for synthesis.
# The base is the signed-off repair ECO stage of build/agr. Each stage reruns
# when the content of its inputs changes, as in the base flow.
ECO_BUILD := build/eco/agr
ECO_STAGE_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_BASE_STAGE ?= 7_eco
# The ECO stages run at fourteen threads, at which the release build routed
ECO_THREADS ?= 14
ECO_OPENROAD = openroad -no_splash -exit -threads $(ECO_THREADS)
ECO_EDIT_SCRIPTS := eco/implement.tcl eco/edit.tcl eco/prove.tcl eco/netlist.tcl eco/mask_paths.tcl eco/spef_subset.py eco/agr_eco_func.sdc

.PHONY: eco-implement eco-route eco-timing eco-gds eco-level

eco-implement: $(ECO_BUILD)/5_eco_groute.odb
eco-route: $(ECO_BUILD)/6_eco_route.odb
eco-timing: $(ECO_BUILD)/7_eco.vt
eco-gds eco-level: $(ECO_BUILD)/7_eco.gds

$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/applied FORCE
	@$(MAKE) --no-print-directory eco-synth

# Edit, placement in the rooms, scan, global route and repair
$(ECO_STAGE_STAMPS)/eco-implement: $(ECO_BUILD)/1_synth.v $(AGR_BUILD)/$(ECO_BASE_STAGE).gds FORCE
	@sh flow/stamp.sh $@ $(ECO_BUILD)/1_synth.v $(AGR_BUILD)/$(ECO_BASE_STAGE).odb $(AGR_BUILD)/$(ECO_BASE_STAGE).spef \
	  $(AGR_BUILD)/scan_chains.txt $(ECO_EDIT_SCRIPTS) $(AGR_SDC) $(FLOW_COMMON)

$(ECO_BUILD)/5_eco_groute.odb: $(ECO_STAGE_STAMPS)/eco-implement
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports; start=$$(date +%s); \
	AGR_THREADS=$(ECO_THREADS) AGR_ECO_BUILD=$(ECO_BUILD) AGR_ECO_BASE=$(ECO_BASE_STAGE) \
	  $(ECO_OPENROAD) eco/implement.tcl > $(ECO_LOGS)/5_eco_groute.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/5_eco_groute.log; exit 1; }; \
	echo "eco-implement $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/reports/stage_times.txt
	@cat $(ECO_BUILD)/reports/eco_groute.txt

# Detailed route of every signal net, fill, extraction and reports
ECO_ROUTE_ALL ?= 1

$(ECO_STAGE_STAMPS)/eco-route: $(ECO_BUILD)/5_eco_groute.odb FORCE
	@sh flow/stamp.sh $@ $(ECO_BUILD)/5_eco_groute.odb $(ECO_BUILD)/5_eco_groute.guide eco/route.tcl eco/mask_paths.tcl \
	  eco/agr_eco_func.sdc $(AGR_SDC) $(FLOW_COMMON) ROUTE_ALL=$(ECO_ROUTE_ALL)

$(ECO_BUILD)/6_eco_route.odb: $(ECO_STAGE_STAMPS)/eco-route
	@start=$$(date +%s); \
	AGR_THREADS=$(ECO_THREADS) AGR_ECO_BUILD=$(ECO_BUILD) AGR_ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) \
	  $(ECO_OPENROAD) eco/route.tcl > $(ECO_LOGS)/6_eco_route.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_eco_route.log; exit 1; }; \
	echo "eco-route $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/reports/stage_times.txt
	@cat $(ECO_BUILD)/reports/6_eco_route_summary.txt 2>/dev/null || true

# Setup, hold and slew repair on the route's extraction, with an
# incremental route of the changed nets, into the ECO database
$(ECO_STAGE_STAMPS)/eco-timing: $(ECO_BUILD)/6_eco_route.odb FORCE
	@sh flow/stamp.sh $@ $(ECO_BUILD)/6_eco_route.odb $(ECO_BUILD)/6_eco_route.spef eco/timing.tcl eco/mask_paths.tcl \
	  eco/agr_eco_func.sdc $(AGR_SDC) $(FLOW_COMMON)

$(ECO_BUILD)/7_eco.odb: $(ECO_STAGE_STAMPS)/eco-timing
	@start=$$(date +%s); \
	AGR_THREADS=$(ECO_THREADS) AGR_ECO_BUILD=$(ECO_BUILD) \
	  $(ECO_OPENROAD) eco/timing.tcl > $(ECO_LOGS)/7_eco_timing.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/7_eco_timing.log; exit 1; }; \
	echo "eco-timing $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/reports/stage_times.txt
	@cat $(ECO_BUILD)/reports/7_eco_summary.txt 2>/dev/null || true

# Threshold-voltage swaps of the last setup misses on the routed database,
# in place (eco/vt_fix.tcl). The swaps keep every wire, so the stage only
# writes the database, its netlist and extraction again. It is redone when
# the timing stage's inputs or its own change, and after any new timing
# stage's database; the marker's date records its end.
$(ECO_STAGE_STAMPS)/eco-vt: $(ECO_STAGE_STAMPS)/eco-timing FORCE
	@sh flow/stamp.sh $@ $(ECO_STAGE_STAMPS)/eco-timing eco/vt_fix.tcl flow/hold_swaps.tcl flow/hold_shift.tcl flow/shift_views.tcl \
	  flow/reports.tcl eco/mask_paths.tcl eco/agr_eco_func.sdc $(AGR_SDC) constraints/agr_shift.sdc $(FLOW_COMMON)

$(ECO_BUILD)/7_eco.vt: $(ECO_STAGE_STAMPS)/eco-vt $(ECO_BUILD)/7_eco.odb
	@start=$$(date +%s); \
	AGR_THREADS=$(ECO_THREADS) AGR_ECO_BUILD=$(ECO_BUILD) \
	  $(ECO_OPENROAD) eco/vt_fix.tcl > $(ECO_LOGS)/7_eco_vt.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/7_eco_vt.log; exit 1; }; \
	$(call HOLD_SHIFT,$(ECO_BUILD),0,eco/agr_eco_func.sdc,1,$(ECO_THREADS)); \
	echo "eco-vt $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/reports/stage_times.txt
	@head -1 $(ECO_BUILD)/reports/7_eco_vt_swaps.txt
	@head -1 $(ECO_BUILD)/reports/7_eco_hold_swaps.txt
	@sed -n '1p;$$p' $(ECO_BUILD)/reports/7_eco_hold_shift_swaps.txt
	@cat $(ECO_BUILD)/reports/7_eco_summary.txt
	@touch $@

$(ECO_BUILD)/7_eco.gds: $(ECO_BUILD)/7_eco.vt $(ECO_BUILD)/7_eco.odb flow/gds.py
	@klayout -zz -r flow/gds.py -rd build=$(ECO_BUILD) -rd stage=7_eco > $(ECO_LOGS)/7_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/7_gds.log; exit 1; }
	@$(PYTHON_EXE) flow/image.py $@ $(ECO_BUILD)/reports/7_eco.png > $(ECO_LOGS)/picture_7_eco.log 2>&1

# The project's own checks on the ECO level: scan shift through every chain
# of the ECO netlist, four-state simulation of the patched RTL, the targets
# on the ECO database, and the floorplan check against the base database
ECO_RTL_CHANGED = $(shell for file in rtl/*.v; do cmp -s $$file $(ECO_SRC)/$$file || echo $$file=$(ECO_SRC)/$$file; done)

.PHONY: eco-own-checks eco-scan-sim eco-xprop-sim eco-targets-check eco-floorplan-check eco-floorplan-case

eco-own-checks: eco-scan-sim eco-xprop-sim eco-targets-check eco-floorplan-check

eco-scan-sim:
	AGR_BUILD=$(ECO_BUILD) SCAN_WORK=$(ECO_BUILD)/checks/scan scripts/scan_shift_sim.sh $(ECO_BUILD)/7_eco.odb

eco-xprop-sim: eco-sources
	XPROP_WORK=$(ECO_BUILD)/checks/xprop scripts/xprop_sim.sh $(ECO_RTL_CHANGED)

eco-targets-check:
	@mkdir -p $(ECO_BUILD)/checks
	@AGR_BUILD=$(ECO_BUILD) CHECK_PARTS="size vt clocks" \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/check_targets.tcl > $(ECO_BUILD)/checks/targets.log 2>&1; \
	  status=$$?; grep -v "^\[WARNING STA-1" $(ECO_BUILD)/checks/targets.log; exit $$status

eco-floorplan-check:
	openroad -python scripts/check_floorplan.py --db $(ECO_BUILD)/7_eco.odb --base $(AGR_BUILD)/$(ECO_BASE_STAGE).odb \
	  --floorplan-report $(AGR_BUILD)/reports/floorplan_size.txt

# The check against the base refuses a macro moved 2.16 um
eco-floorplan-case:
	@mkdir -p $(ECO_BUILD)/checks/cases
	@AGR_CASE_IN=$(ECO_BUILD)/7_eco.odb AGR_CASE_OUT=$(ECO_BUILD)/checks/cases/macro_shifted.odb \
	  openroad -no_splash -exit -threads 1 tests/cases/macro_shifted.tcl > $(ECO_BUILD)/checks/cases/macro_shifted.log 2>&1
	@grep "^shifted" $(ECO_BUILD)/checks/cases/macro_shifted.log
	@if openroad -python scripts/check_floorplan.py --db $(ECO_BUILD)/checks/cases/macro_shifted.odb \
	  --base $(AGR_BUILD)/$(ECO_BASE_STAGE).odb --floorplan-report $(AGR_BUILD)/reports/floorplan_size.txt \
	  > $(ECO_BUILD)/checks/cases/macro_shifted_check.log 2>&1; then \
	  echo "eco-floorplan-case: the shifted macro passed"; exit 1; \
	  elif grep "moved from its base place" $(ECO_BUILD)/checks/cases/macro_shifted_check.log; then \
	  echo "eco-floorplan-case: refused as it must be"; \
	  else cat $(ECO_BUILD)/checks/cases/macro_shifted_check.log; echo "eco-floorplan-case: refused for another reason"; exit 1; fi
endif
