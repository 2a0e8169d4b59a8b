# Proustite-CPE build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all
all: place

include model/model.mk
include tb/tb.mk
include tb/enable_activity.mk
include tb/port_trace.mk
include tb/ring_sync_race.mk
include flow/flow.mk

# Checks that CI runs on every landing
SIGNOFF_CONFIG := signoff/proustite_cpe.toml

.PHONY: ci ci-function ci-early
ci: ci-function bench-broken ring-sync-race ring-sync-race-test port-trace-compare port-trace-test enable-activity enable-activity-test model-check ci-flow ci-early check-x-after-reset check-scan-flush \
  check-ties checks-tests-early
	@echo "ci: every stage passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early:
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/ci-early
include scripts/checks.mk
include scripts/ties.mk
include flow/eco_revision.mk
include flow/views.mk

# Full build from RTL to GDS of both revisions, their sign-off runs with
# the release bars, the project's checks on both final layouts and the
# hand-off views. Once the base is routed, its sign-off and checks run
# beside the ECO revision's stage, each chain on CPUs of its own. Every part
# runs, and the target fails if any did.
SIGNOFF_OUT := build/signoff/proustite_cpe
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOGS := build/logs
SIGNOFF_THREADS ?= 8
SIGNOFF_CPUS ?= 7-14
SIGNOFF_ECO_THREADS ?= 7
SIGNOFF_ECO_CPUS ?= 0-6
SIGNOFF_ECO_CHECKS := build/checks-eco
SIGNOFF_ECO_VIEWS := VIEWS_REVISION=proustite_cpe_eco VIEWS_RESULTS=$(ECO_REVISION_RESULTS) \
  VIEWS_PARASITICS=$(ECO_REVISION_SIGNOFF_OUT)/parasitics VIEWS_SDC_VARS=CPE_REVISION=eco
SIGNOFF_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git status --porcelain 2>/dev/null | grep -q . && echo ' with uncommitted changes')

.PHONY: signoff signoff-build signoff-run signoff-base signoff-eco signoff-both
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-build || status=1; \
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse signoff-base signoff-eco || status=1; \
	$(MAKE) --no-print-directory -k signoff-both SIGNOFF_COMMIT="$(SIGNOFF_COMMIT)" || status=1; \
	grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff_proustite_cpe.log $(SIGNOFF_LOGS)/signoff_proustite_cpe_eco.log || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see the steps above"; exit 1; fi; \
	echo "signoff: every step ran, and the verdicts are the sign-off runs' last lines above"

signoff-build:
	$(MAKE) --no-print-directory synth place cts route final eco-stage NUM_CORES=$(SIGNOFF_THREADS) \
	  FLOW_CPUS=$(SIGNOFF_CPUS)

# Base revision: its pin order, which sign-off compares with the
# committed one, its sign-off run, its checks and its views
signoff-base:
	@status=0; \
	$(MAKE) --no-print-directory build/views/proustite_cpe/proustite_cpe_pins.csv VIEWS_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k checks-final checks-tests check-power-sources \
	  CHECKS_CPUS=$(SIGNOFF_CPUS) CHECKS_THREADS=$(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory views views-tests VIEWS_CPUS=$(SIGNOFF_CPUS) || status=1; \
	exit $$status

signoff-run:
	mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; taskset -c $(SIGNOFF_CPUS) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT) | tee $(SIGNOFF_LOGS)/signoff_proustite_cpe.log

# ECO revision: its stage on the base's final layout, its pin order, its
# sign-off run, the floorplan check in its mode with its bad input, the
# checks of a final layout and its views
signoff-eco:
	@status=0; \
	$(MAKE) --no-print-directory eco-revision-stage ECO_REVISION_THREADS=$(SIGNOFF_ECO_THREADS) \
	  ECO_REVISION_CPUS=$(SIGNOFF_ECO_CPUS) || status=1; \
	$(MAKE) --no-print-directory build/views/proustite_cpe_eco/proustite_cpe_eco_pins.csv $(SIGNOFF_ECO_VIEWS) \
	  VIEWS_CPUS=$(SIGNOFF_ECO_CPUS) || status=1; \
	$(MAKE) --no-print-directory eco-revision-signoff ECO_REVISION_THREADS=$(SIGNOFF_ECO_THREADS) \
	  ECO_REVISION_CPUS=$(SIGNOFF_ECO_CPUS) || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan-eco test-floorplan-eco \
	  ECO_FLOORPLAN_ODB=$(ECO_REVISION_RESULTS)/6_final.odb \
	  ECO_REVISION_THREADS=$(SIGNOFF_ECO_THREADS) ECO_REVISION_CPUS=$(SIGNOFF_ECO_CPUS) || status=1; \
	$(MAKE) --no-print-directory checks-final CHECKS_FINAL_RESULTS=$(ECO_REVISION_RESULTS) \
	  CHECKS_BUILD=$(SIGNOFF_ECO_CHECKS) CHECKS_CPUS=$(SIGNOFF_ECO_CPUS) CHECKS_THREADS=$(SIGNOFF_ECO_THREADS) || status=1; \
	$(MAKE) --no-print-directory views $(SIGNOFF_ECO_VIEWS) VIEWS_CPUS=$(SIGNOFF_ECO_CPUS) || status=1; \
	exit $$status

# Both revisions: the ECO's share of changed cells with its bad inputs, and
# the worst I/O paths of both final layouts side by side
signoff-both:
	$(MAKE) --no-print-directory check-eco-share test-eco-share
	$(MAKE) --no-print-directory io-paths VIEWS_CPUS=$(SIGNOFF_CPUS) \
	  IO_PATHS_REVISIONS="proustite_cpe=build/views/proustite_cpe proustite_cpe_eco=build/views/proustite_cpe_eco" \
	  IO_PATHS_SOURCE="make signoff of commit $(SIGNOFF_COMMIT)"
