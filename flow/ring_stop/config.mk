# ============================================================================
# config.mk  ring_stop flow settings
# ============================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   := $(PROJECT)/build/flow/ring_stop
SRAM_LIB_DIR ?= $(if $(wildcard $(PROJECT)/build/views/fakeram7_64x256.lib),$(PROJECT)/build/views,$(FLOW_HOME)/platforms/asap7/lib/NLDM)

export DESIGN_NAME     = ring_stop
export DESIGN_NICKNAME = ring_stop
export PLATFORM        = asap7
export WORK_HOME       = $(BUILD)
export FLOW_DIR        = $(PROJECT)/flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(BUILD)/synth/ring_stop.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT)/constraints/ring_stop.sdc
export CHECK_SDC_FILE      = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
SLICE_VIEWS = $(PROJECT)/build/flow/port_slice/results/asap7/port_slice/base

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x21.lef \
                         $(SLICE_VIEWS)/port_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/fakeram7_64x256.lib \
                         $(SRAM_LIB_DIR)/fakeram7_64x21.lib \
                         $(SLICE_VIEWS)/port_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB_DIR)/fakeram7_64x256.lib \
                         $(SRAM_LIB_DIR)/fakeram7_64x21.lib $(SLICE_VIEWS)/port_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB_DIR)/fakeram7_64x256.lib \
                         $(SRAM_LIB_DIR)/fakeram7_64x21.lib $(SLICE_VIEWS)/port_slice_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/ring_stop/setRC.tcl

# The platform sets this list after the design's settings and bars the SDFH
# and ICG cells, which repair must be free to size here. DFFHQx4 has no scan
# twin, and latch, asynchronous and negative-edge cells stay barred. The DC
# clock gates need about 40 ps more enable setup than the others. The weak
# xp cells are barred by family so that hold repair may use the kit's delay
# cells (HB1xp67 to HB4xp67), as in the slice. Synthesis still bars them all.
XP_CELLS = A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(XP_CELLS) SDFL* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC_ASAP7*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(PROJECT)/tools/floorplan_settings.tcl
export LEVEL_OUTLINE_TCL   = $(FLOW_DIR)/ring_stop/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/ring_stop/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ring_stop/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/ring_stop/pdn.tcl

# The macros are placed by hand. The macro placer still runs and leaves a
# soft blockage of this halo round each macro; its stock 10 um would fill
# the rows beside the SRAMs and the channels beside the slices.
export MACRO_PLACE_HALO = 0.54 0.54

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.64
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/ring_stop/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_done.tcl
export POST_REPAIR_TCL       = $(FLOW_DIR)/ring_stop/legalize.tcl
export SCAN_CHAINS           = 48
export SCAN_SLICE_CHAINS     = 10
# chains keep the flops of one clock gate together within 40 rows
export SCAN_ORDER_BY_CLOCK   = 4
export SLICE_SCAN_ORDER      = $(SLICE_VIEWS)/scan_chains.txt

export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk from the root to the taps is built by hand (plan section 4.1),
# with the SRAMs on taps of their own, and the tree builder runs below the
# taps. The taps are then matched, the slices' by the insertion delay that
# their timing view states. Timing repair runs last, once the constraints
# are read again with the tree built, so that port delays count from the
# mean clock arrival. The flow clears SDC_FILE by then.
export PRE_CTS_TCL            = $(FLOW_DIR)/ring_stop/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/ring_stop/clock_taps.tcl
export SLICE_VIEWS
export CLOCK_TRUNK_BUFFER     = BUFx16f_ASAP7_75t_R
export CLOCK_TRUNK_STEP       = 130
export CLOCK_FEED_STEP        = 65
export CLOCK_TAP_BUFFER       = BUFx12f_ASAP7_75t_R
export CLOCK_PAD_BUFFER       = BUFx4f_ASAP7_75t_R
export CLOCK_TAP_TOLERANCE    = 6
export CLOCK_TAP_PADS         = 24
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC              = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Routing and GDS
# ----------------------------------------------------------------------------

# The taps are matched again on the global routes, after this step's
# repair, since the clock tree step's estimate misses the routed taps by 5
# to 42 ps, unevenly between taps.
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/ring_stop/clock_rematch.tcl

# The router clears its last short gcell edges beside the slices' inner
# ends by giving up clock nets' rules, one round at a time, and ran out of
# rounds at the flow's 30 with 66 edges short. With the closure RTL it
# stopped with GRT-0116 at 4,620 overflowing tracks (0.05% of its
# resource) in the same channels, where the top of 1da9696 went on with
# 11,037 and routed with no marker, so global routing may also end
# congested and detailed routing resolves it.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose -allow_congestion

# The last misses are repaired on the routed database with extracted wires,
# by a script of the tools' own commands.
export POST_DETAIL_ROUTE_TCL  = $(PROJECT)/tools/route_eco.tcl
# Before it, the taps are matched once more on the routed trunk with the
# router's extraction, since the global-route estimate misses it.
export ROUTE_CLOCK_TCL        = $(FLOW_DIR)/ring_stop/clock_routed_match.tcl
# What sign-off's extraction adds to each tap's arrival against the
# router's, in ps, the mean of SS and FF on run H1 (Top Corner Routing run
# record); the matching meets the taps with it added.
export CLOCK_TAP_BIAS         = slice0 24 slice2 24 slice1 13 slice3 13 west_end 17 east_end 15 west_spine 6 east_spine 7 sram_cw* 5
# What sign-off reads later than the router at each slice's clock pin,
# against the top's mean register arrival, at SS and FF, in ps: the routed
# repair times the slices' input checks with it. Measured on the repair
# layout of 4b39168 (sign-off's extraction against the flow's, each pin's
# early arrival at SS and late arrival at FF less the mean's own shift of
# 2.3 and 3.0 ps). The 24 to 32 ps taken before, from an older trunk, made
# the repair put up to 47 ps of hold delay at FF (125 ps at SS) ahead of
# slices 1 and 3 where sign-off needed about 8, and that delay cost the
# core inputs their setup in flat timing.
export CLOCK_SLICE_LATE       = 0 15 13 1 10 9 2 15 13 3 10 9
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/ring_stop/final_report.tcl

# Sign-off's fast-corner extraction gave the ring inputs' hold paths 6.5 to
# 7.0 ps less slack than the flow's (a189eeb), so the routed repair keeps
# 12 ps: the difference and the flow's own 3 ps and some to spare.
export ROUTE_HOLD_MARGIN      = 12

# Sign-off's slow corner gave the slices' outgoing paths into the queues'
# control registers 13.3 ps less setup slack than the flow's extraction
# (+5.8 ps in the flow, -7.5 ps in sign-off on f4d19c5): the slices' clock
# pins arrive later in sign-off's reading of the trunk, which the pins'
# uncertainty covers only for the slices' input checks. The routed repair
# keeps 15 ps.
export ROUTE_SETUP_MARGIN     = 15

# The kit's SRAMs have an abstract and no layout. The slices' layout is
# merged in from a copy of the slice's own GDS whose via cells are renamed,
# since the merge would otherwise join them with the top's vias of the same
# name and draw both inside the slice.
export GDS_ALLOW_EMPTY        = fakeram7_.*
SLICE_GDS                     = $(BUILD)/slice_gds/port_slice.gds
export ADDITIONAL_GDS         = $(SLICE_GDS)

$(SLICE_GDS): $(SLICE_VIEWS)/6_final.gds $(FLOW_DIR)/scripts/rename_gds_vias.py
	mkdir -p $(dir $@)
	python3 $(FLOW_DIR)/scripts/rename_gds_vias.py $< $@ port_slice_

# The final stage merges through this target without the file's own rule.
do-gds-merged: $(SLICE_GDS)
