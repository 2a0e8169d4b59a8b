# Proustite-CPE build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all
all: place

include model/model.mk
include tb/tb.mk
include flow/flow.mk

# Checks that CI runs on every landing
SIGNOFF_CONFIG := signoff/proustite_cpe.toml

.PHONY: ci ci-function ci-early
ci: ci-function model-check ci-flow ci-early check-x-after-reset check-scan-flush checks-tests-early
	@echo "ci: every stage passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early:
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/ci-early
include scripts/checks.mk
include flow/eco_revision.mk
include flow/views.mk

# Full build from RTL to GDS, the sign-off run and the project's own checks
# on the final layout. Every part runs, and the target fails if any did.
SIGNOFF_OUT := build/signoff/proustite_cpe

.PHONY: signoff signoff-build signoff-run
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-build || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k checks-final checks-tests check-power-sources || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see the steps above"; exit 1; fi; \
	echo "signoff: every step ran, and the verdict is the sign-off run's last line"

signoff-build:
	$(MAKE) --no-print-directory synth place cts route final eco-stage NUM_CORES=8

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)
