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
-include tb/defects/defects.mk
-include scripts/docs.mk
-include scripts/power.mk

.PHONY: help
help:
	@echo "make model            Murphi models of the link protocol and the lane pipeline"
	@echo "make synth-lane       synthesis of sll_lane (synth-top for sll_top)"
	@echo "make place-lane       sll_lane through detailed placement (place-top on the lane's abstract)"
	@echo "make scan-lane        scan chains of sll_lane (scan-top for sll_top)"
	@echo "make final-lane       clock tree, routing and fill of sll_lane (final-top for sll_top)"
	@echo "make gds-lane         GDS of sll_lane (gds-top), views-lane for its LEF and Liberty (views-top)"
	@echo "make scan-sim-lane    shift simulation of every chain at SCAN_STAGE (scan-sim-top)"
	@echo "make check-own        insertion, skew, flat timing and targets at STAGE (default 6_final)"
	@echo "make bist-rtl         March C- bench on the RTL (bist-gates on the final netlists)"
	@echo "make scan-quiet       scan-input bench on the RTL (scan-quiet-gates on the final netlists)"
	@echo "make xcheck           four-state reset simulation of the top"
	@echo "make handoff          hand-off views of both levels in build/handoff"
	@echo "make ci               the checks that CI runs"
	@echo "make signoff          every level from a clean checkout, sign-off and own checks"
	@echo "README.md lists every target."

.PHONY: ci
ci:
	bash scripts/ci.sh

.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh
