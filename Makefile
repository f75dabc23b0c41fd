# Helsingor-WRP build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/wrp.toml
THREADS ?= 8

-include flow/Makefile.flow

.PHONY: help ci function early floorplan-check model signoff test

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

# Judge constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/ci/early

floorplan-check: place
	$(FLOORPLAN_CHECK)

ci: function early floorplan-check

model:
	bash model/murphi/run.sh

signoff: final
	signoff run $(CONFIG) -j $(THREADS)
