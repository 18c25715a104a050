# ============================================================================
# analysis.mk  Power, timing and drop analysis of the final layouts
# ============================================================================

include tools/power.mk

ANALYSIS_DIR ?= build/analysis
KIT_LIBS     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEFS     ?= $(FLOW_HOME)/platforms/asap7/lef
SRAM_VIEWS   ?= build/views/fakeram7_64x256.lib build/views/fakeram7_64x21.lib

# Kit Liberty of one corner (SS, TT or FF) for the threshold flavours given
KIT_LIB_KINDS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
kit_libs      = $(foreach vt,$(2),$(foreach kind,$(KIT_LIB_KINDS),$(KIT_LIBS)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(kind))))

# The sign-off run's own layout and extraction when it has both, else the flow's
signoff_run     = $(and $(wildcard build/signoff/$(1)/layout/final.v),$(wildcard build/signoff/$(1)/parasitics/SS.spef))
signoff_netlist = $(if $(call signoff_run,$(1)),build/signoff/$(1)/layout/final.v,$(call flow_results,$(1))/6_final.v)
signoff_spef    = $(if $(call signoff_run,$(1)),build/signoff/$(1)/parasitics/%.spef,$(call flow_results,$(1))/6_final.spef)
signoff_def     = $(if $(call signoff_run,$(1)),build/signoff/$(1)/layout/final.def,$(call flow_results,$(1))/6_final.def)

# ----------------------------------------------------------------------------
# Flat timing of the top with its slices
# ----------------------------------------------------------------------------

# Each mode at each corner is one session of the timer, with the top's
# netlist and SPEF and the slice's netlist and SPEF read once for each of
# its instances. A % in a SPEF name stands for the kit's corner (SS, FF).
# A session of the whole stop (600,000 instances with fill) takes about
# 6 GB, so sessions run one at a time unless FLAT_JOBS says otherwise.
# With FLAT_PARASITICS=estimated the placed netlists are timed on the
# router's wire estimate with ideal clocks, to try the flow before routing.
# laypnr 0.25.0 finds no instance named with brackets (g_slice[0].u_slice)
# for read_spef -path (STA-0276), so OpenSTA times the flat design; it also
# joins each slice's SPEF to the top's at the slice pins, where laypnr
# leaves those loads unjoined (STA-3192).
FLAT_DIR           ?= $(ANALYSIS_DIR)/flat
FLAT_TIMER         ?= sta
FLAT_JOBS          ?= 1
FLAT_TIMEOUT       ?= 3600
FLAT_MODES         ?= func shift mbist
FLAT_CORNERS       ?= slow fast
FLAT_VTS           ?= RVT LVT SLVT
FLAT_PORT_FANOUT   ?= 100
FLAT_PARASITICS    ?= extracted
FLAT_KIT_slow       = SS
FLAT_KIT_fast       = FF

# Ports freed of a mode's case analysis: in shift, the clock gates' test
# enable, which held at 1 passes no clock edge in the timer. The flip-flops'
# own scan enables are held at 1 in its place, and their checks at D, which
# shift never captures, are left out.
FLAT_FREE_shift               ?= scan_en
FLAT_REGISTER_CASE_shift      ?= SE=1
FLAT_REGISTER_UNCHECKED_shift ?= D

ifeq ($(FLAT_PARASITICS),estimated)
FLAT_TOP_NETLIST   ?= $(call flow_results,ring_stop)/3_3_place_gp.v
FLAT_SLICE_NETLIST ?= $(call flow_results,port_slice)/3_3_place_gp.v
FLAT_TOP_DB        ?= $(call flow_results,ring_stop)/3_3_place_gp.odb
FLAT_SLICE_DB      ?= $(call flow_results,port_slice)/3_3_place_gp.odb
FLAT_CLOCKS        ?= ideal
else
FLAT_TOP_NETLIST   ?= $(call signoff_netlist,ring_stop)
FLAT_SLICE_NETLIST ?= $(call signoff_netlist,port_slice)
FLAT_TOP_SPEF      ?= $(call signoff_spef,ring_stop)
FLAT_SLICE_SPEF    ?= $(call signoff_spef,port_slice)
FLAT_CLOCKS        ?= propagated
endif

FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(addsuffix _$(corner),$(FLAT_MODES)))

# Inputs are copied first, so that a rebuilt layout can't change them
# mid-run. So is the script, which the timer reads as it goes.
.PHONY: flat-timing flat-inputs $(addprefix flat-session-,$(FLAT_SESSIONS))
flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)/inputs
	$(MAKE) --no-print-directory flat-inputs
	-$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS))
	@printf '%-6s %-5s %9s %10s %9s %10s %8s %9s %9s %8s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
	  skew "lat min" "lat max" "port skew" result > $(FLAT_DIR)/summary.txt
	@for session in $(FLAT_SESSIONS); do \
	  if [ -f $(FLAT_DIR)/$$session/summary.txt ]; then \
	    cat $(FLAT_DIR)/$$session/summary.txt; \
	  else \
	    echo "$$session FAIL: $$(grep -h 'FLAT FAIL' $(FLAT_DIR)/$$session.log || tail -1 $(FLAT_DIR)/$$session.log)"; \
	  fi; \
	done >> $(FLAT_DIR)/summary.txt
	@echo "Flat timing, $(FLAT_PARASITICS) parasitics, $(FLAT_CLOCKS) clocks, times in ps (inputs in $(FLAT_DIR)/inputs.txt)"
	@cat $(FLAT_DIR)/summary.txt
	@! grep -q FAIL $(FLAT_DIR)/summary.txt

flat-inputs:
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(SRAM_VIEWS) \
	  $(if $(filter estimated,$(FLAT_PARASITICS)),$(FLAT_TOP_DB) $(FLAT_SLICE_DB), \
	    $(sort $(foreach corner,$(FLAT_CORNERS),$(subst %,$(FLAT_KIT_$(corner)),$(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF))))); do \
	  [ -f $$file ] || { echo "flat-timing: missing input $$file"; exit 1; }; \
	  echo "$$file $$(stat -c '%s bytes, %y' $$file) $$(md5sum < $$file | cut -c1-12)" >> $(FLAT_DIR)/inputs.txt; \
	done
	cp scripts/flat_timing.tcl $(FLAT_DIR)/inputs/flat_timing.tcl
	cp $(FLAT_TOP_NETLIST) $(FLAT_DIR)/inputs/ring_stop.v
	cp $(FLAT_SLICE_NETLIST) $(FLAT_DIR)/inputs/port_slice.v
ifeq ($(FLAT_PARASITICS),estimated)
	cp $(FLAT_TOP_DB) $(FLAT_DIR)/inputs/ring_stop.odb
	cp $(FLAT_SLICE_DB) $(FLAT_DIR)/inputs/port_slice.odb
	@for level in ring_stop port_slice; do \
	  rc=$$([ $$level = ring_stop ] && echo flow/ring_stop/setRC.tcl || echo $(FLOW_HOME)/platforms/asap7/setRC.tcl); \
	  ESTIMATE_DB=$(FLAT_DIR)/inputs/$$level.odb ESTIMATE_RC=$$rc ESTIMATE_SPEF=$(FLAT_DIR)/inputs/$$level.spef \
	  ESTIMATE_LIBS="$(call kit_libs,SS,RVT) $(SRAM_VIEWS)" \
	    timeout 600 $(PNR) -exit -threads 1 scripts/estimate_spef.tcl > $(FLAT_DIR)/estimate_$$level.log 2>&1 \
	    || { tail -5 $(FLAT_DIR)/estimate_$$level.log; exit 1; }; \
	  for corner in $(FLAT_CORNERS); do ln -sf $$level.spef $(FLAT_DIR)/inputs/$${level}_$$corner.spef; done; \
	done
else
	$(foreach corner,$(FLAT_CORNERS),cp $(subst %,$(FLAT_KIT_$(corner)),$(FLAT_TOP_SPEF)) $(FLAT_DIR)/inputs/ring_stop_$(corner).spef;)
	$(foreach corner,$(FLAT_CORNERS),cp $(subst %,$(FLAT_KIT_$(corner)),$(FLAT_SLICE_SPEF)) $(FLAT_DIR)/inputs/port_slice_$(corner).spef;)
endif

# one session: flat-session-MODE_CORNER
$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	@echo "flat-timing: $* in $(FLAT_TIMER), log $(FLAT_DIR)/$*.log"
	@FLAT_TOP=ring_stop FLAT_BLOCK=port_slice \
	FLAT_TOP_NETLIST=$(FLAT_DIR)/inputs/ring_stop.v FLAT_BLOCK_NETLIST=$(FLAT_DIR)/inputs/port_slice.v \
	FLAT_TOP_SPEF=$(FLAT_DIR)/inputs/ring_stop_$(lastword $(subst _, ,$*)).spef \
	FLAT_BLOCK_SPEF=$(FLAT_DIR)/inputs/port_slice_$(lastword $(subst _, ,$*)).spef \
	FLAT_LEFS="$(KIT_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(KIT_LEFS)/fakeram7_64x256.lef $(KIT_LEFS)/fakeram7_64x21.lef" \
	FLAT_LIBS="$(call kit_libs,$(FLAT_KIT_$(lastword $(subst _, ,$*))),$(FLAT_VTS)) $(SRAM_VIEWS)" \
	FLAT_PHYSICAL_CELLS="TAPCELL_* FILLER* DECAP*" FLAT_CONSTANT_CELLS="TIEHI* TIELO*" \
	FLAT_PORT_FANOUT=$(FLAT_PORT_FANOUT) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	FLAT_SDC=constraints/ring_stop.$(firstword $(subst _, ,$*)).sdc FLAT_FREE_PORTS="$(FLAT_FREE_$(firstword $(subst _, ,$*)))" \
	FLAT_REGISTER_CASE="$(FLAT_REGISTER_CASE_$(firstword $(subst _, ,$*)))" \
	FLAT_REGISTER_UNCHECKED="$(FLAT_REGISTER_UNCHECKED_$(firstword $(subst _, ,$*)))" \
	FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_OUT=$(FLAT_DIR)/$* \
	  timeout $(FLAT_TIMEOUT) $(FLAT_TIMER) -threads 1 -exit $(FLAT_DIR)/inputs/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { grep -h 'FLAT FAIL' $(FLAT_DIR)/$*.log || tail -3 $(FLAT_DIR)/$*.log; exit 1; }

# flat timing must fail on a missing or damaged SPEF and on slower cells
.PHONY: test-flat-timing
test-flat-timing:
	tclsh tests/test_flat_timing.tcl $(FLAT_SLICE_NETLIST) $(subst %,SS,$(FLAT_SLICE_SPEF)) $(ANALYSIS_DIR)/tests/flat

# ----------------------------------------------------------------------------
# Clock arrival along the top's trunk at each corner
# ----------------------------------------------------------------------------

# One session a corner, on the sign-off run's extraction when it has one,
# else the flow's (which is one extraction for every corner). With
# CLOCK_SPEF=estimate the global routes are timed on the flow's layer
# values instead, as its matching does. Each slice's register mean comes
# from the slice's view of that corner.
CLOCK_DIR     ?= $(ANALYSIS_DIR)/clock
CLOCK_CORNERS ?= SS TT FF
CLOCK_SPEF    ?= $(call signoff_spef,ring_stop)

.PHONY: clock-latency
clock-latency:
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	@for corner in $(CLOCK_CORNERS); do \
	  case $$corner in SS) view=slow;; TT) view=typical;; FF) view=fast;; *) echo "clock-latency: no corner $$corner"; exit 1;; esac; \
	  spef=$$(echo '$(CLOCK_SPEF)' | sed "s/%/$$corner/"); \
	  CL_CORNER=$$corner CL_DB=$(call flow_results,ring_stop)/6_final.odb CL_SPEF=$$spef CL_RC=flow/ring_stop/setRC.tcl \
	  CL_SDC=constraints/ring_stop.func.sdc CL_LIBS="$(call kit_libs,$${corner},RVT LVT) $(SRAM_VIEWS)" \
	  CL_SLICE_VIEW=$(call flow_results,port_slice)/port_slice_$$view.lib CL_OUT=$(CLOCK_DIR)/$$corner.txt \
	    timeout 900 $(PNR) -exit -threads $(THREADS) scripts/clock_latency.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 \
	    || { grep -h 'CLOCK FAIL' $(CLOCK_DIR)/$$corner.log || tail -3 $(CLOCK_DIR)/$$corner.log; exit 1; }; \
	  cat $(CLOCK_DIR)/$$corner.txt; \
	done

# ----------------------------------------------------------------------------
# Static drop maps of both levels at 1.25 times full load
# ----------------------------------------------------------------------------

# The router's timer gives each instance its power, from the bench's
# workload activity (make workloads), or with IR_ACTIVITY=RATE from a toggle
# rate on every input, as a trial. The SRAMs draw the plan's full-load
# figures instead: 3.0 and 0.4 mW per access a cycle, half an access a cycle
# in a slice and one in the queues. OpenROAD then solves each rail from the
# DEF: each slice with its own activity, held at its M6 pins, and the top
# fed at the bumps of its sign-off configuration, with every slice a load of
# the highest slice power.
IR_DIR          ?= $(ANALYSIS_DIR)/ir
IR_IMAGES       ?= build/ir
IR_SCALE        ?= 1.25
IR_LIMIT_PCT    ?= 3.0
IR_TOP_SHARE    ?= 2.25
IR_SLICE_SHARE  ?= 0.75
IR_VOLTS        ?= 0.7
IR_SOURCE_SIZE  ?= 1.6
IR_TIMEOUT      ?= 1800
IR_THREADS      ?= 3
IR_VTS          ?= RVT LVT SLVT
IR_SLICE_DEF    ?= $(call signoff_def,port_slice)
IR_TOP_DEF      ?= $(call signoff_def,ring_stop)
IR_SLICE_SPEF   ?= $(subst %,TT,$(call signoff_spef,port_slice))
IR_TOP_SPEF     ?= $(subst %,TT,$(call signoff_spef,ring_stop))
IR_SLICE_LEF    ?= $(call flow_results,port_slice)/port_slice.lef
IR_ACTIVITY     ?= $(POWER_DIR)/runs/workload.saif
IR_TOP_SCOPE    ?= $(SIM_TOP)/dut
IR_SLICES       ?= 0 1 2 3
IR_SLICE_MACROS ?= fakeram7_64x256=1.5 fakeram7_64x21=0.2
IR_TOP_MACROS   ?= fakeram7_64x256=3.0 fakeram7_64x21=0.4
IR_SOURCES      ?= signoff/ring_stop.toml
IR_MAP_COLOURS  ?= 32

# The netlist run names each slice by its flattened instance name, an
# escaped identifier in the activity file (g_slice\[0\]\.u_slice). The
# reader drops the escapes, so the scope is the plain name, one level below
# the top's and without the RTL's generate scope.
ir_slice_scope   = $(SIM_TOP)/dut/g_slice[$(1)].u_slice

IR_LEFS = $(KIT_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
          $(KIT_LEFS)/fakeram7_64x256.lef $(KIT_LEFS)/fakeram7_64x21.lef

# $(call ir_level,LEVEL,NAME,SPEF,SCOPE,MACROS,SOURCES): power of each
# instance of LEVEL with the activity under SCOPE, then both rails, in
# $(IR_DIR)/NAME
define ir_level
	mkdir -p $(IR_DIR)/$(2)
	LOAD_LEFS="$(IR_LEFS) $(if $(filter ring_stop,$(1)),$(IR_DIR)/inputs/port_slice.lef)" \
	LOAD_LIBS="$(call kit_libs,TT,$(IR_VTS)) $(SRAM_VIEWS)" LOAD_DEF=$(IR_DIR)/inputs/$(1).def \
	LOAD_SDC=constraints/$(1).func.sdc LOAD_SPEF=$(if $(3),$(IR_DIR)/inputs/$(1).spef) \
	LOAD_RC=$(if $(filter ring_stop,$(1)),flow/ring_stop/setRC.tcl,$(FLOW_HOME)/platforms/asap7/setRC.tcl) \
	LOAD_ACTIVITY=$(if $(findstring /,$(IR_ACTIVITY)),$(IR_DIR)/inputs/activity$(suffix $(IR_ACTIVITY)),$(IR_ACTIVITY)) LOAD_SCOPE='$(4)' LOAD_OUT=$(IR_DIR)/$(2)/power.tsv \
	  timeout $(IR_TIMEOUT) $(PNR) -exit -threads $(IR_THREADS) $(IR_DIR)/inputs/instance_power.tcl > $(IR_DIR)/$(2)/power.log 2>&1 \
	  || { grep 'FAIL' $(IR_DIR)/$(2)/power.log || tail -5 $(IR_DIR)/$(2)/power.log; exit 1; }
	grep '^load:' $(IR_DIR)/$(2)/power.log
	QT_QPA_PLATFORM=offscreen IR_LEVEL=$(2) IR_BLOCK=$(if $(filter ring_stop,$(1)),port_slice) \
	IR_LEFS="$(IR_LEFS) $(if $(filter ring_stop,$(1)),$(IR_DIR)/inputs/port_slice.lef)" \
	IR_DEF=$(IR_DIR)/inputs/$(1).def \
	IR_RC=flow/ring_stop/setRC.tcl IR_POWER=$(IR_DIR)/$(2)/power.tsv IR_MACRO_MW="$(5)" \
	IR_SCALE=$(IR_SCALE) IR_VOLTS=$(IR_VOLTS) IR_SOURCES=$(6) IR_SOURCE_SIZE=$(IR_SOURCE_SIZE) \
	IR_OUT=$(IR_DIR)/$(2) IR_IMAGES=$(IR_IMAGES) \
	  timeout $(IR_TIMEOUT) openroad -exit -threads $(IR_THREADS) $(IR_DIR)/inputs/ir_map.tcl > $(IR_DIR)/$(2)/drop.log 2>&1 \
	  || { grep 'FAIL' $(IR_DIR)/$(2)/drop.log || tail -5 $(IR_DIR)/$(2)/drop.log; exit 1; }
	grep '^ir:' $(IR_DIR)/$(2)/drop.log

endef

.PHONY: ir-maps
ir-maps:
	rm -rf $(IR_DIR) $(IR_IMAGES)/port_slice_*.png $(IR_IMAGES)/ring_stop_*.png
	mkdir -p $(IR_DIR)/inputs $(IR_IMAGES)
	@for file in $(IR_SLICE_DEF) $(IR_TOP_DEF) $(IR_SLICE_LEF) $(IR_SLICE_SPEF) $(IR_TOP_SPEF) $(IR_SOURCES) \
	  $(if $(findstring /,$(IR_ACTIVITY)),$(IR_ACTIVITY)); do \
	  [ -f $$file ] || { echo "ir-maps: missing input $$file"; exit 1; }; \
	  echo "$$file $$(stat -c '%s bytes, %y' $$file) $$(md5sum < $$file | cut -c1-12)" >> $(IR_DIR)/inputs.txt; \
	done
	cp $(IR_SLICE_DEF) $(IR_DIR)/inputs/port_slice.def
	cp $(IR_TOP_DEF) $(IR_DIR)/inputs/ring_stop.def
	cp $(IR_SLICE_LEF) $(IR_DIR)/inputs/port_slice.lef
	$(if $(IR_SLICE_SPEF),cp $(IR_SLICE_SPEF) $(IR_DIR)/inputs/port_slice.spef)
	$(if $(IR_TOP_SPEF),cp $(IR_TOP_SPEF) $(IR_DIR)/inputs/ring_stop.spef)
	$(if $(findstring /,$(IR_ACTIVITY)),cp $(IR_ACTIVITY) $(IR_DIR)/inputs/activity$(suffix $(IR_ACTIVITY)))
	cp scripts/instance_power.tcl scripts/ir_map.tcl $(IR_DIR)/inputs/
	$(foreach index,$(IR_SLICES),$(call ir_level,port_slice,port_slice_$(index),$(IR_SLICE_SPEF),$(call ir_slice_scope,$(index)),$(IR_SLICE_MACROS),pins))
	$(call ir_level,ring_stop,ring_stop,$(IR_TOP_SPEF),$(IR_TOP_SCOPE),$(IR_TOP_MACROS) port_slice=$$(sort -g $(IR_DIR)/port_slice_*/power_mw.txt | tail -1),$(IR_SOURCES))
	for image in $(IR_IMAGES)/port_slice_*.png $(IR_IMAGES)/ring_stop_*.png; do \
	  convert $$image -colors $(IR_MAP_COLOURS) $$image || exit 1; \
	done
	@tclsh scripts/ir_summary.tcl $(IR_DIR) $(IR_LIMIT_PCT) $(IR_TOP_SHARE) $(IR_SLICE_SHARE) $(IR_SCALE) \
	  | tee $(IR_DIR)/summary.txt; exit $${PIPESTATUS[0]}
	@echo "ir-maps: activity $(IR_ACTIVITY); maps in $(IR_IMAGES); inputs in $(IR_DIR)/inputs.txt"

# the drop check must fail on a missing layout, foreign activity and a top
# fed by one bump a rail
.PHONY: test-ir-maps
test-ir-maps:
	tclsh tests/test_ir_maps.tcl $(IR_SOURCES) $(ANALYSIS_DIR)/tests/ir

# ----------------------------------------------------------------------------
# Placed cells by class and hold buffers by endpoint
# ----------------------------------------------------------------------------

# CELL_DB names another routed database of the level, such as a kept run's.
.PHONY: $(addprefix cell-classes-,$(LEVELS))
$(addprefix cell-classes-,$(LEVELS)): cell-classes-%:
	mkdir -p $(ANALYSIS_DIR)
	CELL_DB=$(or $(CELL_DB),$(call flow_results,$*)/6_final.odb) CELL_DETAIL=$(ANALYSIS_DIR)/$*_hold_buffers.txt \
	  timeout 1200 $(PNR) -exit scripts/cell_classes.tcl > $(ANALYSIS_DIR)/$*_cell_classes.log 2>&1 \
	  || { tail -20 $(ANALYSIS_DIR)/$*_cell_classes.log; exit 1; }
	grep -E '^(cells|hold) ' $(ANALYSIS_DIR)/$*_cell_classes.log
