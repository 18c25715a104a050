# ============================================================================
# tools.mk  Tool commands and the targets that run them
# ============================================================================

# gatesyn synthesizes, laypnr places and routes (as the flow's OPENROAD_EXE),
# Poppy simulates and eqcheck proves netlists against the RTL.
SYNTH     ?= gatesyn
PNR       ?= /usr/local/bin/laypnr
SIM       ?= poppy
EQUIV     ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

# Runs are pinned to a thread count and bounded in time.
THREADS      ?= 4
FLOW_TIMEOUT ?= 9000

RTL_SOURCES  ?= $(filter-out rtl/%.vh,$(wildcard rtl/*.v))
LEVELS       := port_slice ring_stop

# The project's SRAM views once built, else the kit's, which time the same
SRAM_LIB_DIR ?= $(if $(wildcard build/views/fakeram7_64x256.lib),build/views,$(FLOW_HOME)/platforms/asap7/lib/NLDM)
export FLOW_HOME

include tools/gatesim.mk
include tools/analysis.mk
include tools/handoff.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%:
	mkdir -p build/flow/$*/synth
	SYNTH_THREADS=$(THREADS) SRAM_LIB_DIR=$(SRAM_LIB_DIR) SLICE_LIB=$(call flow_results,port_slice)/port_slice_slow.lib \
	  $(SYNTH) tools/synth.tcl $* build/flow/$*/synth $(RTL_SOURCES) \
	  > build/flow/$*/synth/synth.log 2>&1 || { tail -20 build/flow/$*/synth/synth.log; exit 1; }
	grep 'FLOW-040' build/flow/$*/synth/synth.log

# ----------------------------------------------------------------------------
# Place and route, through global placement
# ----------------------------------------------------------------------------

# The flow takes the synthesized netlist as it stands. Each run starts from
# empty folders, and make is told that the copied netlist is up to date,
# since its time stamp would otherwise redo every stage.
flow_results = build/flow/$(1)/results/asap7/$(1)/base
flow_make    = timeout $(FLOW_TIMEOUT) $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) \
  -o $(CURDIR)/$(call flow_results,$(1))/1_2_yosys.v -o $(CURDIR)/$(call flow_results,$(1))/1_2_yosys.sdc

.PHONY: $(addprefix place-,$(LEVELS))
$(addprefix place-,$(LEVELS)): place-%: synth-%
	rm -rf build/flow/$*/results build/flow/$*/logs build/flow/$*/reports build/flow/$*/objects
	mkdir -p $(call flow_results,$*)
	cp build/flow/$*/synth/$*.v $(call flow_results,$*)/1_2_yosys.v
	cp constraints/$*.sdc $(call flow_results,$*)/1_2_yosys.sdc
	$(call flow_make,$*) $(CURDIR)/$(call flow_results,$*)/3_3_place_gp.odb

# From the placed database on: clock tree, routing, fill, final reports and
# GDS. layout-LEVEL runs the whole flow, finish-LEVEL only these stages.
.PHONY: $(addprefix finish-,$(LEVELS)) $(addprefix layout-,$(LEVELS))
# When the final report stops, as laypnr's extraction does on a layout with
# shorts, the GDS is still merged from the final DEF for the sign-off run,
# and the target fails.
# The later stages' results are removed first, since make would otherwise
# keep a clock tree or route built with earlier settings.
$(addprefix finish-,$(LEVELS)): finish-%:
	rm -f $(foreach stage,4_ 5_ 6_,$(call flow_results,$*)/$(stage)*)
	$(call flow_make,$*) -o $(CURDIR)/$(call flow_results,$*)/3_3_place_gp.odb finish \
	  > build/flow/$*/finish.log 2>&1 || { tail -30 build/flow/$*/finish.log; \
	  $(call flow_make,$*) $(foreach stage,3_3_place_gp.odb 6_final.def 6_final.odb 6_final.v,-o $(CURDIR)/$(call flow_results,$*)/$(stage)) \
	    gds > build/flow/$*/gds.log 2>&1; exit 1; }

$(addprefix layout-,$(LEVELS)): layout-%: place-%
	$(MAKE) finish-$*

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_FILES ?= tb/bench.f
SIM_TOP   ?= ring_stop_tb
SIM_SEED  ?= 1

.PHONY: sim
SIM_TEST  ?= workload
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The clock gate wrapper instantiates the kit's ICG cell, whose model comes
# from the kit's cell library. Poppy exits 0 after the bench's own verdict,
# so the target also fails on a log without BENCH PASS.
SIM_LOG   ?= build/sim/$(SIM_TEST).log
sim:
	mkdir -p $(dir $(SIM_LOG))
	$(SIM) sim -f $(SIM_FILES) -v $(SIM_CELLS) --top $(SIM_TOP) --seed $(SIM_SEED) +test=$(SIM_TEST) \
	  > $(SIM_LOG) 2>&1; status=$$?; tail -20 $(SIM_LOG); \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_LOG)

# Sustained tag rate of one slice, for each entry count in PORT_RATE_ENTRIES.
# PORT_RATE_DEPTH overrides STAGE_DEPTH when set.
PORT_RATE_ENTRIES ?= 32 48 64
PORT_RATE_DEPTH   ?=
PORT_RATE_SEED    ?= 1
PORT_RATE_DIR     ?= build/port_rate

.PHONY: port-rate
port-rate:
	mkdir -p $(PORT_RATE_DIR)
	status=0; for entries in $(PORT_RATE_ENTRIES); do \
	  log=$(PORT_RATE_DIR)/entries_$${entries}$(if $(PORT_RATE_DEPTH),_depth_$(PORT_RATE_DEPTH)).log; \
	  timeout 300 $(SIM) sim -f tests/port_rate.f -v $(SIM_CELLS) --top port_rate_tb --threads 1 --seed $(PORT_RATE_SEED) \
	    -G TRACKER_ENTRIES=$$entries $(if $(PORT_RATE_DEPTH),-G STAGE_DEPTH=$(PORT_RATE_DEPTH)) +seed=$(PORT_RATE_SEED) \
	    > $$log 2>&1; run=$$?; grep '^port rate' $$log; \
	  if [ $$run -ne 0 ] || ! grep -q '^PORT RATE PASS' $$log; then echo "port rate at $$entries entries failed, log $$log"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

# LEF and one timing view per corner, from the routed slice with its
# extracted parasitics, or from the placed one (VIEW_SOURCE=3_3_place_gp).
VIEW_SOURCE ?= 6_final

.PHONY: abstract-port_slice
abstract-port_slice:
	for corner in slow typical fast; do \
	  RESULTS_DIR=$(call flow_results,port_slice) VIEW_SOURCE=$(VIEW_SOURCE) SDC_FILE=constraints/port_slice.sdc \
	  SRAM_LIB_DIR=$(SRAM_LIB_DIR) CORNER=$$corner timeout 600 $(PNR) -exit -threads $(THREADS) flow/scripts/write_views.tcl \
	    > build/flow/port_slice/views_$$corner.log 2>&1 || { tail -20 build/flow/port_slice/views_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Equivalence: the slice's placed netlist against its RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs in in/ below.
EQ_DIR    = $(realpath build)/flow/port_slice/eqcheck
EQ_LIBS   = $(foreach vt,RVT LVT,$(foreach kind,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
              OA_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123 SIMPLE_$(vt)_SS_nldm_211120,asap7sc7p5t_$(kind)))
SLICE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/port_slice.json'))['files']))")

.PHONY: equiv-port_slice test-placement-gate
equiv-port_slice:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in/lib
	for lib in $(EQ_LIBS); do \
	  if [ -f $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$lib.lib.gz ]; then \
	    gunzip -c $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$lib.lib.gz > $(EQ_DIR)/in/lib/$$lib.lib; \
	  else cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$lib.lib $(EQ_DIR)/in/lib/; fi; \
	done
	cp $(SRAM_LIB_DIR)/fakeram7_64x256.lib $(SRAM_LIB_DIR)/fakeram7_64x21.lib $(EQ_DIR)/in/lib/
	$(SYNTH) ref --top port_slice $(foreach lib,$(EQ_LIBS) fakeram7_64x256 fakeram7_64x21,--lib $(EQ_DIR)/in/lib/$(lib).lib) -I rtl \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(SLICE_RTL)
	tclsh tools/eq_netlist.tcl $(call flow_results,port_slice)/3_3_place_gp.v $(EQ_DIR)/in/net.v scan_out
	cp -r build/flow/port_slice/synth/stages $(EQ_DIR)/in/stages
	cp tools/eqcheck_port_slice.yaml $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && timeout 4000 $(EQUIV) --config job.yaml

# ----------------------------------------------------------------------------
# Placement gate test, after place-port_slice
# ----------------------------------------------------------------------------

test-placement-gate:
	timeout 900 $(PNR) -exit -threads $(THREADS) tests/test_placement_gate.tcl \
	  > build/flow/port_slice/gate_test.log 2>&1 || { tail -20 build/flow/port_slice/gate_test.log; exit 1; }
	grep -q 'TEST PASS' build/flow/port_slice/gate_test.log
