# ============================================================================
# port_slice.sdc  Partition clock and port budgets
# ============================================================================

# The mode files set sdc_mode before they source this file. Read alone, as
# the flow does, it times every path at the functional period with both test
# inputs free, so that repair also covers the shift and memory-test paths.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode all
}
set period [dict get {func 1000 mbist 1000 shift 10000 all 1000} $::sdc_mode]

# ----------------------------------------------------------------------------
# fab_clk
# ----------------------------------------------------------------------------

create_clock -name fab_clk -period $period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM views have typical timing only, so the macros get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$::sdc_mode eq "func"} {
  # functional: no scan shift
  set_case_analysis 0 [get_ports scan_en]
  # functional: no memory test
  set_case_analysis 0 [get_ports mbist_mode]
}
if {$::sdc_mode eq "shift"} {
  # scan shift: every clock gate open, muxes on scan_in
  set_case_analysis 1 [get_ports scan_en]
  # scan shift: memory test off
  set_case_analysis 0 [get_ports mbist_mode]
}
if {$::sdc_mode eq "mbist"} {
  # memory test: no scan shift
  set_case_analysis 0 [get_ports scan_en]
  # memory test: controllers own the SRAMs
  set_case_analysis 1 [get_ports mbist_mode]
}

# scan_en changes only between shift and capture, with several idle cycles
# around the change, and is timed at the shift clock in shift mode. In the
# flow's mode it is given ten functional cycles so that repair does not
# build a 1 GHz tree for it.
if {$::sdc_mode eq "all"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# mbist_mode changes only while rst_n is low, and not in the last ten cycles
# before rst_n rises. Every sign-off mode holds it by case analysis, and the
# flow's mode gives it ten functional cycles too.
if {$::sdc_mode eq "all"} {
  set_multicycle_path -setup 10 -from [get_ports mbist_mode]
  set_multicycle_path -hold 9 -from [get_ports mbist_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every pin faces a wire of the top level. Its driver is a top buffer or
# register, and an output sees about 50 um of wire before the first buffer.
# The slice's timing views are written with sdc_views set and no drivers,
# because write_timing_model would count the driver into every arc.
if {![info exists ::sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------

# Each figure is the top level's share of the cycle outside the pin. The
# derivation from the top's floorplan is in Scarba-RDR Timing Constraints,
# section 3.
#
#   group            source or sink at the top                 route    share
#   rx_outer_        R1 in the end region                     110 um    200
#   rx_inner_        R2 in the centre column                   90 um    200
#   tx_ready         injection arbiter, centre column          90 um    250
#   cfg_ inputs      configuration decoder, centre column      90 um    250
#   cresp_outer_     edge register, near end region           150 um    250
#   cresp_inner_     edge register, far end region            450 um    450
#   resets, straps   reset and strap registers, centre column 350 um    400
#   core_ inputs     core port budget and port-band buffer      4 um    490
#   test inputs      test ports, trees across the strip                 450
#   rx_hold          extraction at R1 and R2, taken bit       250 um    550
#   tx_ outputs      arbiter and write-buffer mux             90 um    450
#   core_ outputs    core port budget and port-band buffer      4 um    450
#   cfg_rdata        decoder response mux                      90 um    450
#   test outputs     memory test collector                              300
#   scan_out         top's scan ports, centre column          400 um    700
#
# The core inputs also take a hold budget of -40 ps. The top meets setup at
# SS and hold at FF on them only inside a narrow window, because the slice's
# early registers (ready and request, ahead of the root gate) set the setup
# arc and its late ones behind the tree set the hold arc. The extra 40 ps
# each way keep the first paths short and pad the second inside the slice.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fab_clk]

proc slice_inputs {ports share} {
  upvar outside outside
  set_input_delay {*}$outside -max $share $ports
  set_input_delay {*}$outside -min 0 $ports
}
proc slice_outputs {ports share} {
  upvar outside outside
  set_output_delay {*}$outside -max $share $ports
  set_output_delay {*}$outside -min 0 $ports
}

if {$::sdc_mode eq "shift"} {
  set budget [expr {0.40 * $period}]
  slice_inputs [delete_from_list [all_inputs] [get_ports fab_clk]] $budget
  slice_outputs [all_outputs] $budget
} else {
  # ring taps and hand-over
  slice_inputs [get_ports rx_outer_beat*] 200
  slice_inputs [get_ports rx_inner_beat*] 200
  slice_inputs [get_ports tx_ready] 250
  slice_outputs [get_ports rx_hold] 550
  slice_outputs [get_ports {tx_valid tx_beat* tx_dir}] 450

  # combined responses
  slice_inputs [get_ports cresp_outer_*] 250
  slice_inputs [get_ports cresp_inner_*] 450

  # core port
  set core_inputs [get_ports -filter "direction == input" core_*]
  set_input_delay {*}$outside -max 490 $core_inputs
  set_input_delay {*}$outside -min -40 $core_inputs
  slice_outputs [get_ports -filter "direction == output" core_*] 450

  # configuration
  slice_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}] 250
  slice_outputs [get_ports cfg_rdata*] 450

  # resets and straps
  slice_inputs [get_ports {rst_n ring_rst_n stop_id* port_id*}] 400

  # test ports
  slice_inputs [get_ports {scan_en scan_in* mbist_mode mbist_start}] 450
  slice_outputs [get_ports {mbist_done mbist_fail}] 300
  slice_outputs [get_ports scan_out*] 700
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# scan_out is timed in every mode. Its paths run from the last flop of a
# chain through buffers only, and meet the port budget at the functional
# period.
