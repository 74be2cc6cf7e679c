# Hold endpoints at FF by class, on both levels in both modes, included by the top Makefile
# make -j2 hold-probe runs two sessions side by side.

PROBE_ROOT ?= build
PROBE_OUT ?= build/probe
PROBE_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

PROBE_SDC_func := constraints/agr_func.sdc
PROBE_SDC_shift := constraints/agr_shift.sdc
PROBE_REPORTS := $(foreach level,base eco,$(foreach mode,func shift,$(PROBE_OUT)/$(level)_$(mode).txt))

.PHONY: hold-probe hold-probe-always

hold-probe: $(PROBE_REPORTS)

# The probe never depends on the databases as files, since that would let
# make start the flow's stages on a build in use. The script refuses a
# missing or empty input.
hold-probe-always:

# Level, mode, database folder
define PROBE_RUN
	@rm -f $@
	@mkdir -p $(PROBE_OUT)/$(1)_$(2)
	@AGR_BUILD=$(PROBE_OUT)/$(1)_$(2) AGR_THREADS=$(PROBE_THREADS) AGR_SDC=$(PROBE_SDC_$(2)) FLOW_HOME=$(FLOW_HOME) \
	  PROBE_LEVEL=$(1) PROBE_MODE=$(2) PROBE_DB=$(3)/7_eco.odb PROBE_SPEF=$(3)/7_eco.spef \
	  PROBE_CHAINS=$(3)/scan_chains.txt PROBE_REPORT=$@ \
	  openroad -no_splash -exit -threads $(PROBE_THREADS) scripts/hold_probe.tcl > $(PROBE_OUT)/$(1)_$(2).log 2>&1 \
	  || { grep -v "^\[WARNING STA-1" $(PROBE_OUT)/$(1)_$(2).log | tail -20; exit 1; }
	@sed -n '1p; /^class/,/^all classes/p' $@
endef

$(PROBE_OUT)/base_%.txt: hold-probe-always
	$(call PROBE_RUN,base,$*,$(PROBE_ROOT)/agr)

$(PROBE_OUT)/eco_%.txt: hold-probe-always
	$(call PROBE_RUN,eco,$*,$(PROBE_ROOT)/eco/agr)
