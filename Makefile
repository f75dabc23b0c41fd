# Helsingor-WRP build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/wrp.toml
THREADS ?= 8

-include flow/Makefile.flow

.PHONY: help ci function early floorplan-check model signoff test place-landing

help:
	@echo "make ci         landing checks: function, flow to placement, early sign-off, floorplan check"
	@echo "make test       bench on the RTL"
	@echo "make model      Murphi models of the fence"
	@echo "make place      synthesis, floorplan and placement"
	@echo "make signoff    every stage to GDS and the whole sign-off"

# Check the RTL and bench
test:
	signoff run $(CONFIG) --only lock,design,bench --out build/ci/test

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/ci/function

# Place without the setup repair, as far as the landing checks need; they judge constraints,
# taps and the floorplan, not slack
LANDING_PLACED = $(FLOW_RESULTS)/3_place.odb

place-landing:
	WRP_SKIP_PLACE_REPAIR=1 $(FLOW_MAKE) synth
	WRP_SKIP_PLACE_REPAIR=1 $(FLOW_MAKE) floorplan
	WRP_SKIP_PLACE_REPAIR=1 $(FLOW_MAKE) place

# Judge constraints and taps on the placed database
early: place-landing
	signoff run $(CONFIG) --early $(LANDING_PLACED) -j $(THREADS) --out build/ci/early

floorplan-check: place-landing
	WRP_ODB=$(LANDING_PLACED) $(MAKE) --no-print-directory check-floorplan

ci:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory floorplan-check

model:
	bash model/murphi/run.sh

signoff: final
	signoff run $(CONFIG) -j $(THREADS)
