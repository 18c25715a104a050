# ============================================================================
# gatesim.mk  Netlist simulations of the final layouts
# ============================================================================

GATESIM_DIR     ?= build/gatesim
GATESIM_THREADS ?= 3
GATESIM_TIMEOUT ?= 600
GATESIM_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Final netlists and scan order files. Point them at another netlist of the
# level, such as the sign-off run's, on the command line.
NETLIST_port_slice    ?= $(call flow_results,port_slice)/6_final.v
NETLIST_ring_stop     ?= $(call flow_results,ring_stop)/6_final.v
SCAN_ORDER_port_slice ?= $(dir $(NETLIST_port_slice))scan_chains.txt
SCAN_ORDER_ring_stop  ?= $(dir $(NETLIST_ring_stop))scan_chains.txt

# The top of the four-state and memory test runs: netlist (the top's
# netlist with the slice's), slices (the top's RTL with the slice's
# netlist) or rtl.
GATESIM_TOP      ?= netlist
BIST_SRAM_MODELS ?= models/fakeram7_64x256.v models/fakeram7_64x21.v
FOUR_STATE_ARGS  ?=
BIST_ARGS        ?=

.PHONY: gatesim scan-shift-port_slice scan-shift-ring_stop four-state bist-netlist
.PHONY: test-gatesim test-scan-shift-port_slice test-scan-shift-ring_stop test-four-state test-bist-netlist

# every netlist simulation, and every test of them
gatesim: scan-shift-port_slice scan-shift-ring_stop four-state bist-netlist
test-gatesim: test-scan-shift-port_slice test-scan-shift-ring_stop test-four-state test-bist-netlist

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

# Timing checks and paths are off, so the netlists run from X with zero
# delays. Each run copies its inputs into its own folder first.
gatesim_sim = timeout $(GATESIM_TIMEOUT) $(SIM) sim -nospecify --timescale 1ns/1ps \
  --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS)

# $(call gatesim_run,FOLDER,TOP,FILES,PLUSARGS,PREFIX): runs the bench,
# prints its lines and passes only on exit 0 with its PASS line
define gatesim_run
start=$$(date +%s); status=0; \
( cd $(1) && $(gatesim_sim) --top $(2) -I . -I $(CURDIR)/rtl $(abspath $(3)) $(4) ) > $(1)/sim.log 2>&1 || status=$$?; \
grep -iE '^$(5)' $(1)/sim.log | head -100; \
grep -E '^(ERROR|poppy: error)' $(1)/sim.log | head -10; \
echo "$(2): $$(( $$(date +%s) - start )) s, log $(1)/sim.log"; \
if [ $$status -ne 0 ]; then echo "$(2): the simulator ended with status $$status"; exit 1; fi; \
grep -qiE '^$(5) PASS' $(1)/sim.log || { echo "$(2): no PASS line"; exit 1; }
endef

$(GATESIM_DIR)/cells.v: scripts/gatesim/cell_models.tcl $(wildcard $(GATESIM_CELLS)/*.v)
	mkdir -p $(@D)
	tclsh scripts/gatesim/cell_models.tcl $(GATESIM_CELLS) $@

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# SRAM stand-ins with unknown read data take the macros' place, since shift
# loads no flop from a macro. They fail the run if an enable rises in shift.
scan-shift-port_slice scan-shift-ring_stop: scan-shift-%: $(GATESIM_DIR)/cells.v
	rm -rf $(GATESIM_DIR)/scan-$*
	mkdir -p $(GATESIM_DIR)/scan-$*
	cp $(NETLIST_$*) $(GATESIM_DIR)/scan-$*/$*.v
	cp $(SCAN_ORDER_$*) $(GATESIM_DIR)/scan-$*/scan_chains.txt
	$(if $(filter ring_stop,$*),cp $(NETLIST_port_slice) $(GATESIM_DIR)/scan-$*/port_slice.v)
	$(if $(filter ring_stop,$*),cp $(SCAN_ORDER_port_slice) $(GATESIM_DIR)/scan-$*/slice_scan_chains.txt)
	@echo "netlist $(NETLIST_$*), order $(SCAN_ORDER_$*)$(if $(filter ring_stop,$*), with $(NETLIST_port_slice) and $(SCAN_ORDER_port_slice))"
	@md5sum $(GATESIM_DIR)/scan-$*/*.v
	tclsh scripts/gatesim/scan_bench.tcl $(GATESIM_DIR)/scan-$*/$*.v $(GATESIM_DIR)/scan-$*/scan_chains.txt \
	  $(if $(filter ring_stop,$*),$(GATESIM_DIR)/scan-$*/slice_scan_chains.txt,-) $(GATESIM_DIR)/scan-$*
	@$(call gatesim_run,$(GATESIM_DIR)/scan-$*,scan_shift_tb,$(GATESIM_DIR)/cells.v scripts/gatesim/sram_blackbox.v \
	  $(if $(filter ring_stop,$*),$(GATESIM_DIR)/scan-$*/port_slice.v) $(GATESIM_DIR)/scan-$*/$*.v scripts/gatesim/scan_shift_tb.sv,,scan shift)

test-scan-shift-port_slice test-scan-shift-ring_stop: test-scan-shift-%:
	tclsh tests/test_scan_shift.tcl $* $(NETLIST_$*) $(SCAN_ORDER_$*) $(NETLIST_port_slice) $(SCAN_ORDER_port_slice)

# ----------------------------------------------------------------------------
# Top from unknown state: four-state check and memory test
# ----------------------------------------------------------------------------

gatesim_top_sources = $(strip \
  $(if $(filter netlist,$(GATESIM_TOP)),$(1)/ring_stop.v $(1)/port_slice.v) \
  $(if $(filter slices,$(GATESIM_TOP)),$(filter-out rtl/port_slice.v,$(RTL_SOURCES)) $(1)/port_slice.v) \
  $(if $(filter rtl,$(GATESIM_TOP)),$(RTL_SOURCES)))

define gatesim_top_copy
$(if $(filter netlist slices rtl,$(GATESIM_TOP)),,$(error GATESIM_TOP must be netlist, slices or rtl))
rm -rf $(1)
mkdir -p $(1)
$(if $(filter netlist,$(GATESIM_TOP)),cp $(NETLIST_ring_stop) $(1)/ring_stop.v)
$(if $(filter netlist slices,$(GATESIM_TOP)),cp $(NETLIST_port_slice) $(1)/port_slice.v)
@echo "top: $(GATESIM_TOP)$(if $(filter netlist,$(GATESIM_TOP)), $(NETLIST_ring_stop))$(if $(filter netlist slices,$(GATESIM_TOP)), with $(NETLIST_port_slice))"
$(if $(filter netlist slices,$(GATESIM_TOP)),@md5sum $(1)/*.v)
tclsh scripts/gatesim/top_bench.tcl $(if $(filter netlist,$(GATESIM_TOP)),$(1)/ring_stop.v,rtl/ring_stop.v) $(1)/top_dut.svh
endef

# The SRAM models report an access with unknown control, which fails the
# run.
four-state: $(GATESIM_DIR)/cells.v
	$(call gatesim_top_copy,$(GATESIM_DIR)/four-state)
	@$(call gatesim_run,$(GATESIM_DIR)/four-state,four_state_tb,$(GATESIM_DIR)/cells.v tb/sram_activity_pkg.sv \
	  models/fakeram7_64x256.v models/fakeram7_64x21.v $(call gatesim_top_sources,$(GATESIM_DIR)/four-state) \
	  scripts/gatesim/four_state_tb.sv,$(FOUR_STATE_ARGS),four.state)

bist-netlist: $(GATESIM_DIR)/cells.v
	$(call gatesim_top_copy,$(GATESIM_DIR)/bist)
	@$(call gatesim_run,$(GATESIM_DIR)/bist,bist_tb,$(GATESIM_DIR)/cells.v tb/sram_activity_pkg.sv \
	  $(BIST_SRAM_MODELS) $(call gatesim_top_sources,$(GATESIM_DIR)/bist) scripts/gatesim/bist_tb.sv,$(BIST_ARGS),bist)

test-four-state:
	tclsh tests/test_four_state.tcl $(GATESIM_TOP) $(NETLIST_ring_stop) $(NETLIST_port_slice)

test-bist-netlist:
	tclsh tests/test_bist_netlist.tcl $(GATESIM_TOP) $(NETLIST_ring_stop) $(NETLIST_port_slice)
