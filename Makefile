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
