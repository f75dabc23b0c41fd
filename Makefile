# Helsingor-WRP build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/wrp.toml
THREADS ?= 8

-include flow/Makefile.flow

.PHONY: help ci function early floorplan-check model signoff test place-landing views own-checks

help:
	@echo "make ci         landing checks: function, flow to placement, early sign-off, floorplan check"
	@echo "make test       bench on the RTL"
	@echo "make model      Murphi models of the fence"
	@echo "make place      synthesis, floorplan and placement"
	@echo "make signoff    every stage to GDS, the views, the whole sign-off and the own scripts"

# Check the RTL and bench
test:
	signoff run $(CONFIG) --only lock,design,bench --out build/ci/test

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/ci/function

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

# Hand-off views: each corner's timing model in a session of its own, because with both corners loaded the
# fast model takes the slow corner's delays. The models are written from a copy of the final constraints
# without set_driving_cell, since the model would otherwise count the clock port's driving cell into every
# arc and show the top better hold than it has; that copy lives in a results folder of its own.
VIEWS = build/views
VIEW_VARIANT = $(FLOW_VARIANT)-views
VIEW_RESULTS = $(FLOW_WORK)/results/asap7/wrp/$(VIEW_VARIANT)

views: final
	rm -rf $(VIEW_RESULTS) && mkdir -p $(VIEW_RESULTS)
	ln -s $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(VIEW_RESULTS)/
	grep -v '^set_driving_cell' $(FLOW_RESULTS)/6_final.sdc > $(VIEW_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(VIEW_VARIANT) CORNERS=slow do-generate_abstract
	$(FLOW_MAKE) FLOW_VARIANT=$(VIEW_VARIANT) CORNERS=fast do-generate_abstract
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/wrp.gds
	cp $(VIEW_RESULTS)/wrp.lef $(VIEWS)/wrp.lef
	cp $(VIEW_RESULTS)/wrp_slow.lib $(VIEWS)/wrp_ss.lib
	cp $(VIEW_RESULTS)/wrp_fast.lib $(VIEWS)/wrp_ff.lib
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/wrp.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/wrp.spef
	cp constraints/wrp_func.sdc constraints/wrp_shift.sdc $(VIEWS)/

# The project's own sign-off scripts, for the targets that the sign-off command does not measure
OWN = build/signoff-own
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

own-checks:
	mkdir -p $(OWN)
	status=0; \
	python3 scripts/scan_flush.py $(FLOW_RESULTS)/6_final.v --work $(OWN)/scan_flush || status=1; \
	python3 scripts/xcheck.py $(FLOW_RESULTS)/1_2_yosys.v --work $(OWN)/xcheck || status=1; \
	python3 scripts/clock_tree.py --odb $(FINAL_ODB) --spef $(FINAL_SPEF) --out $(OWN) || status=1; \
	python3 scripts/link_skew.py --odb $(FINAL_ODB) --spef $(FINAL_SPEF) --out $(OWN) || status=1; \
	openroad -exit -no_init -no_splash -python scripts/vt_share.py --odb $(FINAL_ODB) --out $(OWN) || status=1; \
	openroad -exit -no_init -no_splash -python scripts/utilization.py --odb $(FINAL_ODB) --out $(OWN) || status=1; \
	exit $$status

# Every stage to GDS, the views, the sign-off command and the own scripts; both verdicts are given
signoff: views
	status=0; \
	signoff run $(CONFIG) -D variant=$(FLOW_VARIANT) -j $(THREADS) --out build/signoff/wrp || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
