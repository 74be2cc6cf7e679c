# Physical flow of agr, included by the top Makefile
# Each stage reruns when the content of its inputs changes (flow/stamp.sh).
# flow/reports.tcl only writes reports, so it is left out of the stamps.

AGR_BUILD ?= build/agr
AGR_THREADS ?= 8
AGR_RTL ?= $(sort $(wildcard rtl/*.v))
AGR_SDC ?= constraints/agr_func.sdc
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

AGR_ECO_BUILD ?= build/agr_eco
AGR_ECO_EDIT ?=

export AGR_BUILD AGR_THREADS AGR_RTL AGR_SDC FLOW_HOME AGR_ECO_BUILD AGR_ECO_EDIT

STAMPS := $(AGR_BUILD)/stamps
LOGS := $(AGR_BUILD)/logs
OPENROAD := openroad -no_splash -exit -threads $(AGR_THREADS)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl
TIMED = start=$$(date +%s); mkdir -p $(LOGS) $(AGR_BUILD)/reports;
TIME_LOG = echo "$(1) $$(( $$(date +%s) - start )) s" >> $(AGR_BUILD)/reports/stage_times.txt
RUN = $(OPENROAD) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
PICTURE = $(PYTHON_EXE) flow/image.py $(1) $(AGR_BUILD)/reports/$(2).png > $(LOGS)/picture_$(2).log 2>&1

.PHONY: synth floorplan global-place place cts global-route route final eco eco-round ci-place flow-check FORCE
FORCE:

synth: $(AGR_BUILD)/1_synth.v
floorplan: $(AGR_BUILD)/2_floorplan.odb
global-place: $(AGR_BUILD)/3_1_global.odb
place: $(AGR_BUILD)/3_place.odb
cts: $(AGR_BUILD)/4_cts.odb
global-route: $(AGR_BUILD)/5_1_global_route.odb
route: $(AGR_BUILD)/5_route.odb
final: $(AGR_BUILD)/6_final.gds
eco: $(AGR_BUILD)/7_eco.gds

# Synthesis
$(STAMPS)/synth: FORCE
	@sh flow/stamp.sh $@ flow/synth.tcl flow/settings.tcl $(AGR_RTL) RTL="$(AGR_RTL)"

$(AGR_BUILD)/1_synth.v: $(STAMPS)/synth
	@$(TIMED) yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log && $(call TIME_LOG,synth)
	@cat $(AGR_BUILD)/reports/synth_size.txt

# Floorplan
$(STAMPS)/floorplan: $(AGR_BUILD)/1_synth.v FORCE
	@sh flow/stamp.sh $@ $< flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl doc/pin_order.rst $(FLOW_COMMON)

$(AGR_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@$(TIMED) $(call RUN,floorplan,2_floorplan) && $(call TIME_LOG,floorplan)
	@$(call PICTURE,$(AGR_BUILD)/2_floorplan.def,2_floorplan)

# Global placement and scan stitching
$(STAMPS)/global-place: $(AGR_BUILD)/2_floorplan.odb FORCE
	@sh flow/stamp.sh $@ $< $(AGR_SDC) flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)

$(AGR_BUILD)/3_1_global.odb: $(STAMPS)/global-place
	@$(TIMED) $(call RUN,global_place,3_1_global) && $(call TIME_LOG,global-place)

# Repair and detailed placement
$(STAMPS)/place: $(AGR_BUILD)/3_1_global.odb FORCE
	@sh flow/stamp.sh $@ $< $(AGR_SDC) flow/place.tcl $(FLOW_COMMON)

$(AGR_BUILD)/3_place.odb: $(STAMPS)/place
	@$(TIMED) $(call RUN,place,3_place) && $(call TIME_LOG,place)
	@$(call PICTURE,$(AGR_BUILD)/3_place.def,3_place)

# Clock tree
$(STAMPS)/cts: $(AGR_BUILD)/3_place.odb FORCE
	@sh flow/stamp.sh $@ $< $(AGR_SDC) flow/cts.tcl $(FLOW_COMMON)

$(AGR_BUILD)/4_cts.odb: $(STAMPS)/cts
	@$(TIMED) $(call RUN,cts,4_cts) && $(call TIME_LOG,cts)
	@$(call PICTURE,$(AGR_BUILD)/4_cts.def,4_cts)

# Global route and its repair
$(STAMPS)/global-route: $(AGR_BUILD)/4_cts.odb FORCE
	@sh flow/stamp.sh $@ $< $(AGR_SDC) flow/global_route.tcl $(FLOW_COMMON)

$(AGR_BUILD)/5_1_global_route.odb: $(STAMPS)/global-route
	@$(TIMED) $(call RUN,global_route,5_1_global_route) && $(call TIME_LOG,global-route)
	@cat $(AGR_BUILD)/reports/5_2_global_route_repair_summary.txt

# Detailed route
$(STAMPS)/route: $(AGR_BUILD)/5_1_global_route.odb FORCE
	@sh flow/stamp.sh $@ $< $(AGR_BUILD)/5_1_global_route.guide flow/route.tcl $(FLOW_COMMON)

$(AGR_BUILD)/5_route.odb: $(STAMPS)/route
	@$(TIMED) $(call RUN,route,5_route) && $(call TIME_LOG,route)
	@$(call PICTURE,$(AGR_BUILD)/5_route.def,5_route)

# Fill, final reports and GDS
$(STAMPS)/final: $(AGR_BUILD)/5_route.odb FORCE
	@sh flow/stamp.sh $@ $< $(AGR_SDC) flow/final.tcl flow/gds.py $(FLOW_COMMON)

$(AGR_BUILD)/6_final.odb: $(STAMPS)/final
	@$(TIMED) $(call RUN,final,6_final) && $(call TIME_LOG,final)

$(AGR_BUILD)/6_final.gds: $(AGR_BUILD)/6_final.odb
	@$(TIMED) klayout -zz -r flow/gds.py -rd build=$(AGR_BUILD) -rd stage=6_final > $(LOGS)/6_gds.log 2>&1 && $(call TIME_LOG,gds)
	@$(call PICTURE,$@,6_final)

# Repair ECO on the routed database: slew and hold on extracted parasitics
$(STAMPS)/eco: $(AGR_BUILD)/6_final.odb FORCE
	@sh flow/stamp.sh $@ $< $(AGR_SDC) constraints/agr_shift.sdc flow/eco.tcl flow/eco_repair.tcl \
	  flow/hold_swaps.tcl flow/hold_shift.tcl flow/shift_views.tcl flow/reports.tcl $(FLOW_COMMON)

# Hold in the shift mode on a finished 7_eco (flow/hold_shift.tcl): the
# build folder, 1 when the level's report frees scan_en, a further
# functional SDC, and 1 for the ECO's mask path report
HOLD_SHIFT = for phase in shift check; do \
	  AGR_THREADS=$(5) AGR_HOLD_PHASE=$$phase AGR_HOLD_BUILD=$(1) AGR_HOLD_FREE_SCAN=$(2) AGR_HOLD_EXTRA_SDC=$(3) AGR_HOLD_MASK_PATHS=$(4) \
	    openroad -no_splash -exit -threads $(5) flow/hold_shift.tcl > $(1)/logs/7_eco_hold_$$phase.log 2>&1 \
	    || { tail -20 $(1)/logs/7_eco_hold_$$phase.log; exit 1; }; \
	done

$(AGR_BUILD)/7_eco.odb: $(STAMPS)/eco
	@$(TIMED) AGR_ECO_EDIT=flow/eco_repair.tcl AGR_ECO_BUILD=$(AGR_BUILD) $(call RUN,eco,7_eco) \
	  && $(call HOLD_SHIFT,$(AGR_BUILD),1,,0,$(AGR_THREADS)) && $(call TIME_LOG,eco)
	@tail -1 $(AGR_BUILD)/reports/7_eco_hold_shift_swaps.txt

$(AGR_BUILD)/7_eco.gds: $(AGR_BUILD)/7_eco.odb flow/gds.py
	@$(TIMED) klayout -zz -r flow/gds.py -rd build=$(AGR_BUILD) -rd stage=7_eco > $(LOGS)/7_gds.log 2>&1 && $(call TIME_LOG,eco-gds)
	@$(call PICTURE,$@,7_eco)

# Further ECO rounds on the final database, with the edit script named in
# AGR_ECO_EDIT and the results in AGR_ECO_BUILD
eco-round: $(AGR_BUILD)/6_final.odb
	@test -n "$(AGR_ECO_EDIT)" || { echo "eco-round: name the edit script in AGR_ECO_EDIT"; exit 1; }
	@mkdir -p $(AGR_ECO_BUILD) $(LOGS)
	@$(call RUN,eco,7_eco)

# Floorplan and scan targets on the latest placed database
flow-check: $(AGR_BUILD)/3_place.odb
	openroad -python scripts/check_floorplan.py --db $(AGR_BUILD)/3_place.odb --placed

# CI: through global placement, then the constraints on the stitched
# database and the floorplan and scan targets
ci-place: $(AGR_BUILD)/3_1_global.odb
	$(call RUN,check_place,3_check)
	openroad -python scripts/check_floorplan.py --db $(AGR_BUILD)/3_1_global.odb
