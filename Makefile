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
ci: ci-function model-check ci-flow ci-early
	@echo "ci: every stage passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci-function
include scripts/checks.mk
