# ============================================================================
# ring_stop.sdc  Top-level clock and port budgets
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

# scan_in reaches only the first flip-flop of each chain through its scan
# mux, which takes it in shift mode alone, at the shift clock. The flow's
# mode gives it ten functional cycles too, because the router's rebuffering
# of these long port nets at 1 GHz left ten chain heads without a driver.
if {$::sdc_mode eq "all"} {
  set_multicycle_path -setup 10 -from [get_ports scan_in*]
  set_multicycle_path -hold 9 -from [get_ports scan_in*]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# ring_rst_n falls under the specification's ring_* budget, like the beats
set ring_inputs   [get_ports {ring_cw_in_beat* ring_ccw_in_beat* ring_rst_n}]
set ring_outputs  [get_ports {ring_cw_out_beat* ring_ccw_out_beat*}]
set cresp_inputs  [get_ports {cresp_west_* cresp_east_*}]
set core_inputs   [get_ports -filter "direction == input" {core0_* core1_* core2_* core3_*}]
set core_outputs  [get_ports -filter "direction == output" {core0_* core1_* core2_* core3_*}]
set other_inputs  [get_ports {stop_id* rst_n scan_en scan_in* mbist_mode mbist_start}]
set other_outputs [get_ports {scan_out* mbist_done mbist_fail}]

# The hand-off timing views are written with sdc_views set and no drivers,
# because write_timing_model would count the driver into every arc.
if {![info exists ::sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $ring_outputs
set_load 5 $core_outputs
set_load 5 $other_outputs

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fab_clk]

if {$::sdc_mode eq "shift"} {
  set budget [expr {0.40 * $period}]
  set_input_delay  {*}$outside -max $budget [delete_from_list [all_inputs] [get_ports fab_clk]]
  set_input_delay  {*}$outside -min 0 [delete_from_list [all_inputs] [get_ports fab_clk]]
  set_output_delay {*}$outside -max $budget [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # ring, next stop a core pitch away
  set_input_delay  {*}$outside -max 550 $ring_inputs
  set_input_delay  {*}$outside -min 0 $ring_inputs
  set_output_delay {*}$outside -max 550 $ring_outputs
  set_output_delay {*}$outside -min 0 $ring_outputs

  # combined response
  set_input_delay  {*}$outside -max 500 $cresp_inputs
  set_input_delay  {*}$outside -min 0 $cresp_inputs

  # core ports
  set_input_delay  {*}$outside -max 400 $core_inputs
  set_input_delay  {*}$outside -min 0 $core_inputs
  set_output_delay {*}$outside -max 400 $core_outputs
  set_output_delay {*}$outside -min 0 $core_outputs

  # straps, resets and test ports
  set_input_delay  {*}$outside -max 400 $other_inputs
  set_input_delay  {*}$outside -min 0 $other_inputs
  set_output_delay {*}$outside -max 400 $other_outputs
  set_output_delay {*}$outside -min 0 $other_outputs
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# scan_out is timed in every mode. Its paths run from the last flop of a
# chain through buffers only, and meet the port budget at the functional
# period.

# scan_in reaches only the scan inputs (SI) of the chains' first flip-flops.
# In function and memory test scan_en is held at 0 by case analysis, so each
# of those flip-flops takes its D input and the value on SI never reaches its
# state (the cell's function is Q = SE ? SI : D). The timer still checks the
# cell's setup at SI, so these paths are timed in shift mode alone.
if {$::sdc_mode in {func mbist}} {
  set_false_path -from [get_ports scan_in*]
}
