# ============================================================================
# power.mk  Workload power ratios, thresholds and clock gating
# ============================================================================

POWER_DIR     ?= build/power
POWER_THREADS ?= 3
POWER_TIMEOUT ?= 3600
POWER_RUNS    := workload idle one_port
POWER_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Final netlists and parasitics: the sign-off run's own when it has both,
# else the flow's. A % in a SPEF name stands for the kit's corner.
POWER_TOP_NETLIST   ?= $(call signoff_netlist,ring_stop)
POWER_SLICE_NETLIST ?= $(call signoff_netlist,port_slice)
POWER_TOP_SPEF      ?= $(call signoff_spef,ring_stop)
POWER_SLICE_SPEF    ?= $(call signoff_spef,port_slice)
POWER_SDC           ?= constraints/ring_stop.func.sdc

# Typical and sign-off corners. The SRAM views exist at the typical corner
# only, so their power at SS is the typical figure.
POWER_CORNERS    ?= TT SS
POWER_VTS        ?= RVT LVT SLVT
POWER_SRAM_VIEWS ?= build/views/fakeram7_64x256.lib build/views/fakeram7_64x21.lib
POWER_KIT_LIBS   ?= $(call kit_libs,TT,$(POWER_VTS))

.PHONY: workloads workload-run power-ratio power-corner vt-gating test-power-ratio test-vt-gating

# ----------------------------------------------------------------------------
# Workload activity on the final netlists
# ----------------------------------------------------------------------------

# Each run of the bench goes twice through the simulator: on the RTL, to
# find the steady window that the bench prints, and on both final netlists,
# which write the activity of every pin in that window. The netlists are
# copied first and power-ratio reads these copies, so that the activity
# and the netlist it names can't part.
workloads:
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)/inputs $(POWER_DIR)/runs
	@for file in $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST); do \
	  [ -s $$file ] || { echo "workloads: FAIL: missing input $$file"; exit 1; }; \
	  echo "$$file $$(stat -c '%s bytes, %y' $$file) $$(md5sum < $$file | cut -c1-12)"; \
	done | tee $(POWER_DIR)/inputs.txt; exit $${PIPESTATUS[0]}
	cp $(POWER_TOP_NETLIST) $(POWER_DIR)/inputs/ring_stop.v
	cp $(POWER_SLICE_NETLIST) $(POWER_DIR)/inputs/port_slice.v
	tclsh scripts/activity_cells.tcl $(POWER_CELLS) $(POWER_DIR)/inputs/cells.v
	grep -v '^rtl/' $(SIM_FILES) > $(POWER_DIR)/inputs/netlist.f
	echo $(POWER_DIR)/inputs/port_slice.v >> $(POWER_DIR)/inputs/netlist.f
	echo $(POWER_DIR)/inputs/ring_stop.v >> $(POWER_DIR)/inputs/netlist.f
	@failed=0; for run in $(POWER_RUNS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory workload-run POWER_RUN=$$run || { echo "workloads: FAIL: run $$run"; failed=1; }; \
	  echo "workloads: run $$run took $$(( $$(date +%s) - start )) s"; \
	done; exit $$failed

# One run: make workload-run POWER_RUN=NAME, after workloads has copied the
# inputs. The netlist run ends at the window's end; it must get there with
# no error from the bench or the SRAM models.
POWER_RUN ?= workload
power_out  = $(POWER_DIR)/runs/$(POWER_RUN)

workload-run:
	rm -f $(power_out).*
	timeout $(POWER_TIMEOUT) $(SIM) sim -f $(SIM_FILES) -v $(POWER_DIR)/inputs/cells.v --top $(SIM_TOP) \
	  --seed $(SIM_SEED) --threads $(POWER_THREADS) +test=$(POWER_RUN) > $(power_out).rtl.log 2>&1 \
	  || { tail -5 $(power_out).rtl.log; exit 1; }
	grep -q '^BENCH PASS' $(power_out).rtl.log
	awk '/^FIGURE window_from_ns/ { from = $$3 } /^FIGURE window_to_ns/ { to = $$3 } \
	  END { if (from == "" || to == "" || to <= from) exit 1; print from, to }' $(power_out).rtl.log > $(power_out).window
	@echo "$(POWER_RUN): window $$(cat $(power_out).window) ns"
	read from to < $(power_out).window; \
	timeout $(POWER_TIMEOUT) $(SIM) sim -f $(POWER_DIR)/inputs/netlist.f $(POWER_DIR)/inputs/cells.v --top $(SIM_TOP) \
	  --seed $(SIM_SEED) --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) +test=$(POWER_RUN) \
	  --activity $(power_out).saif --activity-scope $(SIM_TOP).dut --activity-from $$(( from * 1000 )) \
	  -timeout $$(( to * 1000 )) --status $(power_out).status --status-ended > $(power_out).netlist.log 2>&1; \
	grep -qx "timeout $$(( to * 1000 ))" $(power_out).status \
	  || { echo "$(POWER_RUN): the netlist run did not reach the window's end"; tail -5 $(power_out).netlist.log; exit 1; }
	! grep -E '^ERROR|BENCH FAIL|poppy: error' $(power_out).netlist.log
	python3 scripts/check_activity.py $(power_out).saif $(power_out).activity.txt

# ----------------------------------------------------------------------------
# Power of each workload by level, and idle and one port against full load
# ----------------------------------------------------------------------------

# The router's timer reads the netlists that the workloads ran on, the
# parasitics and the activity, with the SRAM views' per-access energy, once
# for each corner. The ratios are judged at TT and shown at SS.
power-ratio: $(POWER_SRAM_VIEWS)
	@for file in $(POWER_DIR)/inputs/ring_stop.v $(POWER_DIR)/inputs/port_slice.v \
	  $(foreach run,$(POWER_RUNS),$(POWER_DIR)/runs/$(run).saif) \
	  $(sort $(foreach corner,$(POWER_CORNERS),$(subst %,$(corner),$(POWER_TOP_SPEF) $(POWER_SLICE_SPEF)))); do \
	  [ -s $$file ] || { echo "power-ratio: FAIL: missing input $$file (make workloads first)"; exit 1; }; \
	done
	rm -rf $(addprefix $(POWER_DIR)/,$(POWER_CORNERS))
	@failed=0; for corner in $(POWER_CORNERS); do \
	  $(MAKE) --no-print-directory power-corner POWER_CORNER=$$corner || failed=1; \
	done; \
	( judged=0; for corner in $(POWER_CORNERS); do \
	    tclsh scripts/power_ratio.tcl $(POWER_DIR)/$$corner $$([ $$corner = TT ] || echo shown) || judged=1; \
	  done; exit $$judged ) | tee $(POWER_DIR)/power_ratio.txt; exit $$(( failed | $${PIPESTATUS[0]} ))

# One corner: make power-corner POWER_CORNER=TT. Every run is read in one
# session, since the netlists and parasitics take most of its time.
POWER_CORNER ?= TT

power-corner:
	mkdir -p $(POWER_DIR)/$(POWER_CORNER)
	cp $(subst %,$(POWER_CORNER),$(POWER_TOP_SPEF)) $(POWER_DIR)/$(POWER_CORNER)/ring_stop.spef
	cp $(subst %,$(POWER_CORNER),$(POWER_SLICE_SPEF)) $(POWER_DIR)/$(POWER_CORNER)/port_slice.spef
	POWER_LIBS="$(call kit_libs,$(POWER_CORNER),$(POWER_VTS)) $(POWER_SRAM_VIEWS)" POWER_CORNER=$(POWER_CORNER) \
	POWER_TOP=ring_stop POWER_BLOCK=port_slice POWER_SDC=$(POWER_SDC) POWER_SCOPE=$(SIM_TOP)/dut \
	POWER_NETLISTS="$(POWER_DIR)/inputs/port_slice.v $(POWER_DIR)/inputs/ring_stop.v" \
	POWER_SPEF="$(POWER_DIR)/$(POWER_CORNER)/ring_stop.spef port_slice $(POWER_DIR)/$(POWER_CORNER)/port_slice.spef" \
	POWER_RUNS="$(foreach run,$(POWER_RUNS),$(run) $(POWER_DIR)/runs/$(run).saif)" POWER_OUT=$(POWER_DIR)/$(POWER_CORNER) \
	  timeout $(POWER_TIMEOUT) $(PNR) -exit -threads $(POWER_THREADS) scripts/power_report.tcl \
	  > $(POWER_DIR)/$(POWER_CORNER)/report.log 2>&1 \
	  || { grep 'FAIL' $(POWER_DIR)/$(POWER_CORNER)/report.log || tail -5 $(POWER_DIR)/$(POWER_CORNER)/report.log; \
	       rm -f $(POWER_DIR)/$(POWER_CORNER)/*.figures; exit 1; }
	grep '^power_report' $(POWER_DIR)/$(POWER_CORNER)/report.log

# ----------------------------------------------------------------------------
# SLVT share and flip-flops behind clock gates
# ----------------------------------------------------------------------------

VT_TOP_NETLIST   ?= $(POWER_TOP_NETLIST)
VT_SLICE_NETLIST ?= $(POWER_SLICE_NETLIST)

vt-gating:
	mkdir -p $(POWER_DIR)
	python3 scripts/check_vt_gating.py --slice $(VT_SLICE_NETLIST) --top $(VT_TOP_NETLIST) \
	  $(addprefix --lib ,$(POWER_KIT_LIBS)) | tee $(POWER_DIR)/vt_gating.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Tests on bad inputs
# ----------------------------------------------------------------------------

test-power-ratio:
	tclsh tests/test_power_ratio.tcl $(POWER_DIR)/tests

test-vt-gating:
	tclsh tests/test_vt_gating.tcl $(VT_SLICE_NETLIST) $(POWER_DIR)/tests $(POWER_KIT_LIBS)
