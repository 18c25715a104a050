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

.PHONY: help ci signoff signoff-port_slice signoff-ring_stop function mutants coverage bench-faults early-port_slice early-ring_stop check-floorplan

help:
	@echo "make ci               checks run at every landing"
	@echo "make function         specification, bench and lock checks of the top"
	@echo "make model            protocol models (outside CI)"
	@echo "make port-rate        sustained tag rate of one slice (PORT_RATE_ENTRIES, PORT_RATE_DEPTH)"
	@echo "make views            project Liberty views of the SRAMs"
	@echo "make place-LEVEL      synthesis and the flow through global placement"
	@echo "make equiv-port_slice  placed slice netlist against its RTL"
	@echo "make layout-LEVEL     synthesis and the flow to GDS; finish-LEVEL from the placed database"
	@echo "make signoff          both levels to GDS, sign-off and the project's measurements"
	@echo "make gatesim          scan shift, four-state and memory test runs on the final netlists"
	@echo "make workloads        activity of the idle, one-port and full-load runs on the final netlists"
	@echo "make flat-timing power-ratio vt-gating ir-maps   the project's measurements"
	@echo "make handoff          hand-off views of both levels into build/handoff"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/run_ci.sh

# ----------------------------------------------------------------------------
# Sign-off: both levels from a clean checkout to GDS, then the command and
# the project's own measurements
# ----------------------------------------------------------------------------

signoff:
	bash scripts/run_signoff.sh

# A whole run of one level. OPEN and PASS exit 0.
signoff-port_slice signoff-ring_stop: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------------
# Function: lock, design and bench, then mutants
# ----------------------------------------------------------------------------

function:
	$(SIGNOFF) run signoff/ring_stop.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ring_stop.function

mutants:
	$(SIGNOFF) run signoff/ring_stop.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/ring_stop.mutants

coverage:
	$(SIGNOFF) run signoff/ring_stop.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/ring_stop.coverage

# the bench must fail on a ring stop with faults planted at its ports, and
# its SRAM accounting on an extra access after reset has acted
bench-faults:
	tclsh tests/test_bench_faults.tcl
	tclsh tests/test_sram_accounting.tcl build/bench/sram_accounting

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

# ----------------------------------------------------------------------------
# Layout pictures of the routed levels (PICTURE_STAGE=3_3_place_gp: placed)
# ----------------------------------------------------------------------------

PICTURE_LEFS_ring_stop = $(call flow_results,port_slice)/port_slice.lef
PICTURE_LAYER_port_slice = M6
PICTURE_LAYER_ring_stop  = M7

PICTURE_STAGE ?= 6_final

picture-%:
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$(call flow_results,$*)/$(PICTURE_STAGE).def NO_ROUTE=1 \
	  MAX_ROUTING_LAYER=$(PICTURE_LAYER_$*) EXTRA_LEFS="$(PICTURE_LEFS_$*)" \
	  openroad -threads 2 -exit flow/scripts/place_picture.tcl > build/flow/$*/picture.log 2>&1

# The README's picture: the routed top, reduced to 48 colours
readme-picture: picture-ring_stop
	convert build/flow/ring_stop/ring_stop_place.png -colors 48 doc/ring_stop_route.png

congestion-%:
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF=$(call flow_results,$*)/3_3_place_gp.def \
	  MAX_ROUTING_LAYER=$(PICTURE_LAYER_$*) EXTRA_LEFS="$(PICTURE_LEFS_$*)" \
	  openroad -threads 4 -exit flow/scripts/place_picture.tcl > build/flow/$*/congestion.log 2>&1
