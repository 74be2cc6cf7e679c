# boracite-agr: make targets for the bench, the models, the flow and sign-off

SIGNOFF ?= signoff
CONFIG  := signoff/agr.toml

.PHONY: all bench model ci ci-signoff ci-early ci-eco signoff release own-checks clean

all: eco eco-level handoff

include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include flow/handoff.mk
include flow/flat.mk
include flow/hold_probe.mk

# RTL bench, coverage and mutants under the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

# Murphi models of the protocol and the bank pipeline (outside CI)
model:
	bash formal/run.sh build/model

# The failed-peer mask ECO bench's runs too long for the sign-off bench
# (deadline_wrap, about two and a half minutes), and the same run refusing a
# bank whose deadline compare takes bit 20 for bit 21
.PHONY: eco-long-bench eco-long-bench-case
eco-long-bench: eco-sources
	LONG_WORK=build/eco/checks/long scripts/bench_long.sh build/eco/src

eco-long-bench-case: eco-sources
	@mkdir -p build/eco/checks/cases
	@sh tests/cases/deadline_window_halved.sh build/eco/src build/eco/checks/cases/deadline_window_halved
	@if LONG_WORK=build/eco/checks/cases/long scripts/bench_long.sh build/eco/checks/cases/deadline_window_halved \
	  > build/eco/checks/cases/long.log 2>&1; then \
	  cat build/eco/checks/cases/long.log; echo "eco-long-bench-case: the halved deadline window passed"; exit 1; \
	elif grep "deadline_wrap FAIL" build/eco/checks/cases/long.log; then \
	  echo "eco-long-bench-case: refused as it must be"; \
	else cat build/eco/checks/cases/long.log; echo "eco-long-bench-case: refused for another reason"; exit 1; fi

# What CI runs on every landing, the failed-peer mask ECO's level included
ci: ci-signoff ci-place ci-early ci-eco

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-early: ci-place
	$(SIGNOFF) run $(CONFIG) --early build/agr/3_1_global.odb --out build/signoff-early

ECO_CONFIG := signoff/agr_eco.toml

ci-eco: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/signoff-eco-ci
	$(MAKE) --no-print-directory eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) --early build/eco/agr/1_synth.v --out build/signoff-eco-early

# Whole sign-off from a clean checkout: every base stage to the repair ECO's
# GDS, the failed-peer mask ECO on it to its own GDS, and the hand-off views
# of the ECO database. Then the project's own checks, the ECO bench's long
# run, the flat timing of two copies with its check on a bad netlist, and
# the sign-off command at both levels side by side. Every part runs
# even when another fails, and the target fails when any does.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release applies the
# release bars.
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS ?=

signoff: eco eco-level handoff
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-long-bench || status=1; \
	$(MAKE) --no-print-directory -j2 flat-timing || status=1; \
	$(MAKE) --no-print-directory flat-timing-case || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff-agr.log 2>&1 & base=$$!; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff-agr_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	cat build/signoff-agr.log build/signoff-agr_eco.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL (own checks or sign-off)"; fi; \
	exit $$status

# The release bars at both levels, on the builds that make signoff left
release:
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff-release || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff-release-eco || status=1; \
	exit $$status

clean:
	rm -rf build/agr build/signoff*
