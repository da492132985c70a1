# Burnisher-SLL build

SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp
export BUILD := build

# Thread count for OpenROAD runs; results repeat exactly at a fixed count
THREADS ?= 8
export THREADS

-include flow/synth.mk
-include flow/pnr.mk
-include flow/scan.mk
-include flow/backend.mk
-include flow/eco.mk
-include scripts/checks.mk
-include model/model.mk
-include tb/tb.mk
-include tb/bist/bist.mk
-include tb/scan_quiet/scan_quiet.mk
-include scripts/docs.mk

.PHONY: help
help:
	@echo "make model        Murphi models of the link protocol and the lane pipeline"
	@echo "make synth-lane   synthesis of sll_lane"
	@echo "make place-lane   sll_lane through global and detailed placement"
	@echo "make synth-top    synthesis of sll_top"
	@echo "make place-top    sll_top through placement, on the placed lane's abstract"
	@echo "make ci           the checks that CI runs"

.PHONY: ci
ci:
	bash scripts/ci.sh

.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh
