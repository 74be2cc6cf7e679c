# Hand-off views of agr from a routed database, included by the top Makefile
# Each view is rebuilt when the content of its inputs changes (flow/stamp.sh).

HANDOFF_DB ?= build/eco/agr/7_eco.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_SPEF ?= $(HANDOFF_DB:.odb=.spef)
# The ECO's constraints follow the functional ones for a database under build/eco
HANDOFF_SDC ?= constraints/agr_func.sdc $(if $(filter build/eco/%,$(HANDOFF_DB)),eco/agr_eco_func.sdc)
HANDOFF_SHIFT_SDC ?= constraints/agr_shift.sdc
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := agr.gds agr.lef agr.v agr_pwr.v $(HANDOFF_CORNERS:%=agr_%.lib) $(HANDOFF_CORNERS:%=agr_%.spef) \
  agr_func.sdc agr_shift.sdc
HANDOFF_SCRIPTS := flow/handoff.tcl flow/setup.tcl flow/settings.tcl
HANDOFF_CHECK = openroad -no_splash -python scripts/check_handoff.py --db $(HANDOFF_DB) --dir

.PHONY: handoff handoff-case FORCE
FORCE:

handoff: $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/%) $(HANDOFF_DIR)/README.txt
	@$(HANDOFF_CHECK) $(HANDOFF_DIR)

# Input content
$(HANDOFF_STAMPS)/database: $(HANDOFF_DB) FORCE
	@sh flow/stamp.sh $@ $(HANDOFF_DB)

$(HANDOFF_STAMPS)/gds: $(HANDOFF_GDS) FORCE
	@sh flow/stamp.sh $@ $(HANDOFF_GDS)

# The stage's SPEF is written with its database
$(HANDOFF_STAMPS)/spef: $(HANDOFF_DB) FORCE
	@test -f $(HANDOFF_SPEF) || { echo "handoff: no SPEF $(HANDOFF_SPEF)"; exit 1; }
	@sh flow/stamp.sh $@ $(HANDOFF_SPEF)

$(HANDOFF_STAMPS)/func-sdc: FORCE
	@sh flow/stamp.sh $@ $(HANDOFF_SDC) scripts/handoff_sdc.py SDC="$(strip $(HANDOFF_SDC))"

$(HANDOFF_STAMPS)/shift-sdc: FORCE
	@sh flow/stamp.sh $@ $(HANDOFF_SHIFT_SDC)

# Paths named in the README
$(HANDOFF_STAMPS)/record: FORCE
	@sh flow/stamp.sh $@ DB=$(HANDOFF_DB) GDS=$(HANDOFF_GDS) SPEF=$(HANDOFF_SPEF) \
	  SDC="$(strip $(HANDOFF_SDC))" SHIFT=$(HANDOFF_SHIFT_SDC)

$(HANDOFF_STAMPS)/scripts: FORCE
	@sh flow/stamp.sh $@ $(HANDOFF_SCRIPTS)

# One OpenROAD session a view or a corner: $(1) view, $(2) log name,
# $(3) corner, $(4) files to remove when the session fails
handoff_session = start=$$(date +%s); mkdir -p $(HANDOFF_WORK)/logs; \
  HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(3) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DIR=$(HANDOFF_DIR) \
  AGR_BUILD=$(HANDOFF_WORK)/$(2) AGR_THREADS=$(HANDOFF_THREADS) AGR_SDC=$(HANDOFF_WORK)/agr_model.sdc FLOW_HOME=$(FLOW_HOME) \
  openroad -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(HANDOFF_WORK)/logs/$(2).log 2>&1 \
  || { rm -f $(4); tail -20 $(HANDOFF_WORK)/logs/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/session_times.txt

# Layout
$(HANDOFF_DIR)/agr.gds: $(HANDOFF_STAMPS)/gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@.part && mv $@.part $@

# Abstract
$(HANDOFF_DIR)/agr.lef: $(HANDOFF_STAMPS)/database $(HANDOFF_STAMPS)/scripts
	@mkdir -p $(HANDOFF_DIR)
	@$(call handoff_session,lef,lef,,$@)
	@echo "handoff: $@"

# Netlists
$(HANDOFF_DIR)/agr.v $(HANDOFF_DIR)/agr_pwr.v &: $(HANDOFF_STAMPS)/database $(HANDOFF_STAMPS)/scripts
	@mkdir -p $(HANDOFF_DIR)
	@$(call handoff_session,netlist,netlist,,$(HANDOFF_DIR)/agr.v $(HANDOFF_DIR)/agr_pwr.v)
	@echo "handoff: $(HANDOFF_DIR)/agr.v $(HANDOFF_DIR)/agr_pwr.v"

# Timing models, one corner a session
$(HANDOFF_WORK)/agr_model.sdc: $(HANDOFF_STAMPS)/func-sdc
	@$(PYTHON_EXE) scripts/handoff_sdc.py --out $@ $(HANDOFF_SDC)

$(HANDOFF_DIR)/agr_%.lib: $(HANDOFF_STAMPS)/database $(HANDOFF_STAMPS)/spef $(HANDOFF_STAMPS)/scripts \
  $(HANDOFF_WORK)/agr_model.sdc
	@mkdir -p $(HANDOFF_DIR)
	@$(call handoff_session,liberty,liberty_$*,$$(echo $* | tr a-z A-Z),$@)
	@echo "handoff: $@"

# Parasitics
# The platform has one set of extraction rules, so each corner gets the
# stage's own extraction under its name.
$(HANDOFF_DIR)/agr_%.spef: $(HANDOFF_STAMPS)/spef
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SPEF) $@.part && mv $@.part $@

# Constraints by mode
$(HANDOFF_DIR)/agr_func.sdc: $(HANDOFF_STAMPS)/func-sdc
	@mkdir -p $(HANDOFF_DIR)
	cat $(HANDOFF_SDC) > $@

$(HANDOFF_DIR)/agr_shift.sdc: $(HANDOFF_STAMPS)/shift-sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SHIFT_SDC) $@

# Contents of the folder
handoff_sha = $$(sha256sum $(1) | cut -d' ' -f1)
handoff_corner = $$(echo $(1) | tr a-z A-Z) at $$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);/\1 V/p' $(HANDOFF_DIR)/agr_$(1).lib) \
  and $$(sed -n 's/^ *nom_temperature *: *\([0-9.-]*\);/\1 C/p' $(HANDOFF_DIR)/agr_$(1).lib)
handoff_row = printf '%-15s %-26s %s\n' $(1) "$(2)" "$(3)"

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/%) $(HANDOFF_STAMPS)/database $(HANDOFF_STAMPS)/record
	@{ \
	  echo "agr hand-off views"; \
	  echo; \
	  echo "Built from these files of the routed block:"; \
	  echo; \
	  echo "  database  $(HANDOFF_DB)"; \
	  echo "            sha256 $(call handoff_sha,$(HANDOFF_DB))"; \
	  echo "  GDS       $(HANDOFF_GDS)"; \
	  echo "            sha256 $(call handoff_sha,$(HANDOFF_GDS))"; \
	  echo "  SPEF      $(HANDOFF_SPEF)"; \
	  echo "            sha256 $(call handoff_sha,$(HANDOFF_SPEF))"; \
	  echo; \
	  $(call handoff_row,file,corner or mode,content); \
	  $(call handoff_row,agr.gds,all,layout with standard cells and macros (the GDS above)); \
	  $(call handoff_row,agr.lef,all,abstract with signal pins and VDD and VSS on M8 and M9 under obstructions on M1 to M9); \
	  $(call handoff_row,agr.v,all,scan-inserted gate netlist without fill and decap and tap cells); \
	  $(call handoff_row,agr_pwr.v,all,the same netlist with VDD and VSS and every cell (for LVS)); \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,agr_$(corner).lib,$(call handoff_corner,$(corner)),timing model of the func mode);) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,agr_$(corner).spef,$$(echo $(corner) | tr a-z A-Z),parasitics (the SPEF above));) \
	  $(call handoff_row,agr_func.sdc,func,$(firstword $(HANDOFF_SDC))$(foreach file,$(wordlist 2,9,$(HANDOFF_SDC)), then $(file))); \
	  $(call handoff_row,agr_shift.sdc,shift,$(HANDOFF_SHIFT_SDC)); \
	  echo; \
	  echo "The platform has one set of extraction rules (rcx_patterns.rules), so the"; \
	  echo "three SPEF files hold the same extraction under each corner's name. No"; \
	  echo "corner scaling is applied."; \
	  echo; \
	  echo "Each timing model was written in its own OpenROAD session with only that"; \
	  echo "corner's standard-cell Liberty loaded, the SRAM macros by their typical"; \
	  echo "view, propagated clocks and the SPEF above. Its constraints are the func"; \
	  echo "mode's without set_driving_cell, which write_timing_model would add to"; \
	  echo "every arc. Port delays and derates are not part of a model. Figures that"; \
	  echo "rest on the typical-only SRAM views are estimates."; \
	  echo; \
	  echo "Both SDC files source /opt/signoff/sdc.tcl, which sets the port budgets"; \
	  echo "against the mean clock arrival at the block's registers."; \
	} > $@
	@echo "handoff: $@"

# The check on bad inputs made from a good folder. Each case passes only
# when the check refuses its input for the fault that was planted.
HANDOFF_CASE_DIR = $(HANDOFF_WORK)/cases

handoff-case: handoff
	@for case in handoff_ff_copied_from_ss:"same clock-to-output" handoff_tt_pin_removed:"agr_tt.lib lacks pins"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  sh tests/cases/$$name.sh $(HANDOFF_DIR) $(HANDOFF_CASE_DIR)/$$name || exit 1; \
	  if $(HANDOFF_CHECK) $(HANDOFF_CASE_DIR)/$$name > $(HANDOFF_CASE_DIR)/$$name.log 2>&1; then \
	    echo "handoff-case: $$name passed the check"; exit 1; \
	  fi; \
	  if ! grep "^MISS.*$$expected" $(HANDOFF_CASE_DIR)/$$name.log; then \
	    cat $(HANDOFF_CASE_DIR)/$$name.log; echo "handoff-case: $$name refused for another reason"; exit 1; \
	  fi; \
	  echo "handoff-case: $$name refused as it must be"; \
	done
