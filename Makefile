# boracite-agr: make targets for the bench, the models, the flow and sign-off

SIGNOFF ?= signoff
CONFIG  := signoff/agr.toml

.PHONY: all bench model ci ci-signoff ci-early ci-eco signoff own-checks clean

all: eco

include flow/flow.mk
include flow/checks.mk
include eco/eco.mk

# RTL bench, coverage and mutants under the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

# Murphi models of the protocol and the bank pipeline (outside CI)
model:
	bash formal/run.sh build/model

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

# Whole sign-off from a clean checkout: every stage to the repair ECO's
# GDS, then the project's own checks and the sign-off command. Both run even
# when the other fails, and the target fails when either does.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL (own checks or sign-off)"; fi; \
	exit $$status

clean:
	rm -rf build/agr build/signoff*
