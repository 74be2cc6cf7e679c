# Flat timing of two agr copies in a timing harness against agr alone, included by the top Makefile
# Run with make -j2 at most: each session is one OpenSTA process.

FLAT_VIEWS ?= build/handoff
FLAT_OUT ?= build/flat
FLAT_MODES ?= func shift
FLAT_PINS ?= eng_clk hclk eng_rst_n hresetn
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

FLAT_CORNERS := ff ss
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS:%=$(mode)_%))
FLAT_HARNESS = $(PYTHON_EXE) scripts/flat_harness.py --pins "$(FLAT_PINS)"
FLAT_COMPARE = $(PYTHON_EXE) scripts/flat_compare.py

.PHONY: flat-timing flat-check flat-timing-case

flat-timing: $(FLAT_RUNS:%=$(FLAT_OUT)/compare_%.txt) $(FLAT_RUNS:%=$(FLAT_OUT)/paths_alone_%.txt) \
  $(FLAT_RUNS:%=$(FLAT_OUT)/paths_flat_%.txt)
	@for run in $(FLAT_RUNS); do echo "flat-timing: $$run, gap is flat minus alone in ps"; cat $(FLAT_OUT)/compare_$$run.txt; echo; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-check

# Hold at FF inside both copies of the harness
flat-check: $(FLAT_MODES:%=$(FLAT_OUT)/flat_%_ff.txt)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  echo "flat-check: $$mode mode"; \
	  $(FLAT_COMPARE) check --flat $(FLAT_OUT)/flat_$${mode}_ff.txt || status=1; \
	done; \
	exit $$status

# Harness netlist, constraints and port parasitics
$(FLAT_OUT)/agr_timing_harness.v: $(FLAT_VIEWS)/agr.v scripts/flat_harness.py
	@mkdir -p $(FLAT_OUT)
	@$(FLAT_HARNESS) verilog $< $@

$(FLAT_OUT)/harness_%.sdc: $(FLAT_VIEWS)/agr_%.sdc scripts/flat_harness.py
	@mkdir -p $(FLAT_OUT)
	@$(FLAT_HARNESS) sdc $< $@

$(FLAT_OUT)/harness_%.spef: $(FLAT_VIEWS)/agr_%.spef scripts/flat_harness.py
	@mkdir -p $(FLAT_OUT)
	@$(FLAT_HARNESS) spef $< $@

# One OpenSTA session: $(1) top, $(2) mode, $(3) corner, $(4) result,
# $(5) SDC, $(6) list of endpoints whose paths are reported
flat_session = mkdir -p $(FLAT_OUT)/logs; \
  FLAT_TOP=$(1) FLAT_MODE=$(2) FLAT_CORNER=$$(echo $(3) | tr a-z A-Z) FLAT_RESULT=$(4) FLAT_SDC=$(5) $(if $(6),FLAT_PATHS=$(6)) \
  FLAT_NETLIST=$(FLAT_VIEWS)/agr.v FLAT_SPEF=$(FLAT_VIEWS)/agr_$(3).spef FLAT_HARNESS=$(FLAT_OUT)/agr_timing_harness.v \
  FLAT_HARNESS_SPEF=$(FLAT_OUT)/harness_$(3).spef FLOW_HOME=$(FLOW_HOME) \
  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/logs/$(notdir $(4:.txt=.log)) 2>&1 \
  || { grep -v "^Warning" $(FLAT_OUT)/logs/$(notdir $(4:.txt=.log)) | tail -20; rm -f $(4); exit 1; }; \
  grep "^flat_timing:" $(FLAT_OUT)/logs/$(notdir $(4:.txt=.log))

# Sessions of one mode at one corner: $(1) mode, $(2) corner
define flat_runs
$(FLAT_OUT)/alone_$(1)_$(2).txt: $(FLAT_VIEWS)/agr.v $(FLAT_VIEWS)/agr_$(2).spef $(FLAT_VIEWS)/agr_$(1).sdc scripts/flat_timing.tcl flow/shift_views.tcl
	@$$(call flat_session,agr,$(1),$(2),$$@,$(FLAT_VIEWS)/agr_$(1).sdc)

$(FLAT_OUT)/flat_$(1)_$(2).txt: $(FLAT_OUT)/agr_timing_harness.v $(FLAT_OUT)/harness_$(1).sdc $(FLAT_OUT)/harness_$(2).spef \
  $(FLAT_VIEWS)/agr_$(2).spef scripts/flat_timing.tcl flow/shift_views.tcl
	@$$(call flat_session,agr_timing_harness,$(1),$(2),$$@,$(FLAT_OUT)/harness_$(1).sdc)

$(FLAT_OUT)/compare_$(1)_$(2).txt: $(FLAT_OUT)/alone_$(1)_$(2).txt $(FLAT_OUT)/flat_$(1)_$(2).txt scripts/flat_compare.py
	@$(FLAT_COMPARE) compare --alone $(FLAT_OUT)/alone_$(1)_$(2).txt --flat $(FLAT_OUT)/flat_$(1)_$(2).txt \
	  --moved $(FLAT_OUT)/moved_$(1)_$(2).txt --out $$@ > /dev/null

$(FLAT_OUT)/paths_alone_$(1)_$(2).txt: $(FLAT_OUT)/compare_$(1)_$(2).txt
	@$$(call flat_session,agr,$(1),$(2),$$@,$(FLAT_VIEWS)/agr_$(1).sdc,$(FLAT_OUT)/moved_$(1)_$(2).txt)

$(FLAT_OUT)/paths_flat_$(1)_$(2).txt: $(FLAT_OUT)/compare_$(1)_$(2).txt
	@$$(call flat_session,agr_timing_harness,$(1),$(2),$$@,$(FLAT_OUT)/harness_$(1).sdc,$(FLAT_OUT)/moved_$(1)_$(2).txt)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_runs,$(mode),$(corner)))))

# The check on a netlist with a hold buffer taken out. It passes only when
# the check refuses that netlist for a hold miss at the endpoint behind the
# buffer.
FLAT_CASE = $(FLAT_OUT)/cases/flat_hold_buffer_bypassed

flat-timing-case: $(FLAT_OUT)/flat_func_ff.txt
	@sh tests/cases/flat_hold_buffer_bypassed.sh $(FLAT_VIEWS) $(FLAT_OUT)/flat_func_ff_hold_buffer.txt $(FLAT_CASE)/views
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-check FLAT_VIEWS=$(FLAT_CASE)/views FLAT_OUT=$(FLAT_CASE) FLAT_MODES=func \
	  > $(FLAT_CASE)/check.log 2>&1; then \
	  cat $(FLAT_CASE)/check.log; echo "flat-timing-case: the bypassed hold buffer passed"; exit 1; \
	elif grep -F "$$(cat $(FLAT_CASE)/views/endpoint.txt)" $(FLAT_CASE)/check.log | grep "^MISS hold"; then \
	  echo "flat-timing-case: refused as it must be"; \
	else cat $(FLAT_CASE)/check.log; echo "flat-timing-case: refused for another reason"; exit 1; fi
