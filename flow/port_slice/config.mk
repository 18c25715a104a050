# ============================================================================
# config.mk  port_slice flow settings
# ============================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   := $(PROJECT)/build/flow/port_slice
SRAM_LIB_DIR ?= $(if $(wildcard $(PROJECT)/build/views/fakeram7_64x256.lib),$(PROJECT)/build/views,$(FLOW_HOME)/platforms/asap7/lib/NLDM)

export DESIGN_NAME     = port_slice
export DESIGN_NICKNAME = port_slice
export PLATFORM        = asap7
export WORK_HOME       = $(BUILD)
export FLOW_DIR        = $(PROJECT)/flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(BUILD)/synth/port_slice.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT)/constraints/port_slice.sdc
export CHECK_SDC_FILE      = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/fakeram7_64x256.lib \
                         $(SRAM_LIB_DIR)/fakeram7_64x21.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's settings and bars the SDFH
# and ICG cells, which repair must be free to size here. DFFHQx4 has no scan
# twin, and latch, asynchronous and negative-edge cells stay barred. The DC
# clock gates need 85 to 95 ps of enable setup at SS against 46 to 55 ps for
# the others, which the root gate's enable from the core pins cannot spare.
# The weak xp cells are barred by family so that hold repair may use the
# kit's delay cells (HB1xp67 to HB4xp67), which give about 2.5 times the
# delay of a BUFx2 for 1.4 times its area. Synthesis still bars them all.
XP_CELLS = A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(XP_CELLS) SDFL* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC_ASAP7*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/port_slice/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/port_slice/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/port_slice/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/port_slice/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/port_slice/pin_access.tcl

# The macros are placed by hand. The macro placer still runs and leaves a
# soft blockage of this halo round each macro; its stock 10 um would fill
# the rows beside the SRAMs and the channels beside the slices.
export MACRO_PLACE_HALO = 0.54 0.54

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# With the staging places' shared input muxes the slice starts at 0.530.
# At a target density of 0.64 the placer then packed the tracker and egress
# logic into crowded stretches that global routing left 14,380 tracks over
# (13,088 at 0.62), and detailed routing ended with 1,933 markers; at 0.60
# it left 5,056 and routed clean.
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_done.tcl
export SCAN_CHAINS           = 10
# chains keep the flops of one clock gate together within 40 rows
export SCAN_ORDER_BY_CLOCK   = 4

export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing repair after the tree runs in cts_done.tcl, once the constraints
# are read again with the tree built, so that port delays count from the
# mean clock arrival. The flow clears SDC_FILE by then.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC              = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 20

# The root gate at the clock pin sees the clock about 300 ps ahead of the
# mean register, and every wake path from a pin loses that much. Larger
# leaf clusters take a level off the tree.
export CTS_CLUSTER_SIZE       = 32
export CTS_CLUSTER_DIAMETER   = 40
export HOLD_SLACK_MARGIN      = 15

# One buffer at the clock pin drives the root gate and the free tree, so
# that the slice's timing does not hang on the slew that the top delivers.
export CLOCK_PORT             = fab_clk
export CLOCK_PIN_BUFFER       = BUFx12f_ASAP7_75t_R

# Each SRAM clock pin gets its own buffer, fed from the root's tree two
# buffers below the root gate. The SRAMs are then clocked a little ahead of
# the staging registers that write them, and their 50 ps input hold is met
# without buffers. Their inputs keep over 120 ps of setup slack at SS, and
# their read paths gain.
export SRAM_CLOCK_BUFFER      = BUFx12f_ASAP7_75t_R
export SRAM_CLOCK_DEPTH       = 2

# ----------------------------------------------------------------------------
# Routing and GDS
# ----------------------------------------------------------------------------

# The last misses are repaired on the routed database with extracted wires,
# by a script of the tools' own commands.
export POST_DETAIL_ROUTE_TCL  = $(PROJECT)/tools/route_eco.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/final_timing.tcl

# The kit's SRAMs have an abstract and no layout.
export GDS_ALLOW_EMPTY        = fakeram7_.*
