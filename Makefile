# Allium-RXD build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/allium_rxd.toml
THREADS ?= 8

include mk/flow.mk
include mk/model.mk
include mk/trace.mk
include mk/latency.mk
include mk/checks.mk
include mk/revb.mk

.PHONY: help test bench early check-floorplan check-final check-size signoff clean

help:
	@echo "make test             CI: lock, design, bench, coverage and mutants, flow to detailed placement, early sign-off, floorplan, pin-order and supply-strap checks"
	@echo "make bench            sign-off bench runs on the RTL"
	@echo "make model            Murphi protocol models (outside CI)"
	@echo "make synth ... gds    flow stages, each with its checkpoint under build/flow (see the README)"
	@echo "make views            hand-off views in build/flow/views (make revb-views for revision B)"
	@echo "make signoff          whole sign-off run of the base and of revision B (hours)"

# run the function checks that need only the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench

# CI takes the flow through detailed placement
CI_PLACED := $(FLOW_BUILD)/place.odb

# hold the placed design's constraints and taps to the limits
early: $(CI_PLACED)
	signoff run $(CONFIG) --early $(CI_PLACED)

# hold the placed design to the floorplan and scan targets
check-floorplan: $(CI_PLACED)
	CHECK_ODB=$(CI_PLACED) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-pin-table PIN_ODB=$(CI_PLACED)
	$(MAKE) check-supply-table SUPPLY_ODB=$(CI_PLACED)

# hold the finished layout to the floorplan, size and scan targets
FINAL_ODB := $(FLOW_BUILD)/final/allium_rxd.odb
check-final: $(FINAL_ODB)
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# hold the synthesized netlist to the planned size
check-size: $(FLOW_BUILD)/synth.v
	tclsh flow/check_size.tcl $(FLOW_BUILD)/synth.v

# rebuild from a clean checkout to GDS, sign off, then run the project's own checks, for the base and then for
# revision B's ECO on it
# Every step runs even when an earlier one fails, and the target fails if any did. Each sign-off run goes on in
# the background while the views, the project's own checks and the next revision's ECO run beside it; its
# output is kept in build/logs and printed when it ends. Revision B's detailed route waits for the base's
# sign-off run to end, since the two together outgrow a machine of 47 GB.
REVB_CONFIG := signoff/allium_rxd_revb.toml
SIGNOFF_LOGS := build/logs
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) gds || status=1; \
	signoff run $(CONFIG) > $(SIGNOFF_LOGS)/signoff_base.log 2>&1 & base_run=$$!; \
	$(MAKE) views || status=1; \
	for check in check-final check-pin-table check-supply-table check-size clock-report xcheck latency-seeds trace; do $(MAKE) $$check || status=1; done; \
	$(MAKE) scan-sim SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) revb-eco || status=1; \
	wait $$base_run || status=1; \
	cat $(SIGNOFF_LOGS)/signoff_base.log; \
	$(MAKE) revb-gds || status=1; \
	signoff run $(REVB_CONFIG) > $(SIGNOFF_LOGS)/signoff_revb.log 2>&1 & revb_run=$$!; \
	$(MAKE) revb-views || status=1; \
	$(MAKE) check-pin-table PIN_ODB=$(REVB_BUILD)/final/allium_rxd.odb || status=1; \
	$(MAKE) check-supply-table SUPPLY_ODB=$(REVB_BUILD)/final/allium_rxd.odb || status=1; \
	$(MAKE) scan-sim SCAN_ODB=$(REVB_BUILD)/final/allium_rxd.odb || status=1; \
	wait $$revb_run || status=1; \
	cat $(SIGNOFF_LOGS)/signoff_revb.log; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
