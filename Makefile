# ============================================================================
# Makefile  Ring stop build, checks and hand-off
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := help
FLOW_HOME     ?= /opt/orfs/flow
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4

include tools/tools.mk
include scripts/views.mk
include model/model.mk

PLACED_SLICE  = $(call flow_results,port_slice)/3_3_place_gp.def

.PHONY: help ci function mutants early-port_slice early-ring_stop check-floorplan

help:
	@echo "make ci               checks run at every landing"
	@echo "make function         specification, bench and lock checks of the top"
	@echo "make model            protocol models (outside CI)"
	@echo "make views            project Liberty views of the SRAMs"
	@echo "make place-LEVEL      synthesis and the flow through global placement"
	@echo "make eqcheck-port_slice  placed slice netlist against its RTL"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/run_ci.sh

# ----------------------------------------------------------------------------
# Function: lock, design and bench, then mutants
# ----------------------------------------------------------------------------

function:
	$(SIGNOFF) run signoff/ring_stop.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ring_stop.function

mutants:
	$(SIGNOFF) run signoff/ring_stop.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/ring_stop.mutants

# ----------------------------------------------------------------------------
# Early constraint checks
# ----------------------------------------------------------------------------

early-port_slice: views
	$(SIGNOFF) run signoff/port_slice.toml -j $(SIGNOFF_CORES) --early $(PLACED_SLICE) --out build/signoff/port_slice.early

early-ring_stop: views
	$(SIGNOFF) run signoff/ring_stop.toml -j $(SIGNOFF_CORES) --early build/flow/ring_stop/synth/ring_stop.v --out build/signoff/ring_stop.early

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed slice
# ----------------------------------------------------------------------------

check-floorplan:
	python3 scripts/check_floorplan.py port_slice $(call flow_results,port_slice)
	python3 tests/test_check_floorplan.py $(call flow_results,port_slice)
