# Proustite-CPE build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all
all: place

include model/model.mk
include tb/tb.mk
include flow/flow.mk
