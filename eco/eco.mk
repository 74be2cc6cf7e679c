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

# Physical ECO on the routed base database
# AGR_BUILD names the base build, AGR_ECO_BUILD the ECO's own. The base is
# the signed-off 7_eco; eco-implement-dev runs on the older 6_final, whose
# bank hold-off counter predates the current RTL and is kept as built.
ECO_PHYSICAL_BUILD ?= build/eco/physical
ECO_BASE_STAGE ?= 7_eco
ECO_THREADS ?= 4
ECO_OPENROAD = openroad -no_splash -exit -threads $(ECO_THREADS)

.PHONY: eco-implement eco-implement-dev eco-route

eco-implement:
	@test -f build/eco/agr/1_synth.v || $(MAKE) --no-print-directory eco-synth AGR_THREADS=$(ECO_THREADS)
	@mkdir -p $(ECO_PHYSICAL_BUILD)/logs
	AGR_THREADS=$(ECO_THREADS) AGR_ECO_BUILD=$(ECO_PHYSICAL_BUILD) AGR_ECO_BASE=$(ECO_BASE_STAGE) \
	  AGR_ECO_KEEP='$(AGR_ECO_KEEP)' \
	  $(ECO_OPENROAD) eco/implement.tcl > $(ECO_PHYSICAL_BUILD)/logs/5_eco_groute.log 2>&1 \
	  || { tail -20 $(ECO_PHYSICAL_BUILD)/logs/5_eco_groute.log; exit 1; }
	@cat $(ECO_PHYSICAL_BUILD)/reports/eco_groute.txt

eco-implement-dev:
	@$(MAKE) --no-print-directory eco-implement ECO_PHYSICAL_BUILD=build/eco/dev ECO_BASE_STAGE=6_final \
	  AGR_ECO_KEEP='g_bank\[\d+\]\.u_bank\.holdoff_q'

# Detailed route, fill, extraction and final reports of the ECO
eco-route:
	AGR_THREADS=$(ECO_THREADS) AGR_ECO_BUILD=$(ECO_PHYSICAL_BUILD) \
	  $(ECO_OPENROAD) eco/route.tcl > $(ECO_PHYSICAL_BUILD)/logs/7_eco_route.log 2>&1 \
	  || { tail -20 $(ECO_PHYSICAL_BUILD)/logs/7_eco_route.log; exit 1; }
