# ============================================================================
# write_block_views.tcl  Top hand-off views from the routed database
# ============================================================================

# Run by the router once for each view, with VIEW (lef, liberty, spef or
# sdc), CORNER (slow, typical or fast), MODE (func, shift or mbist), DB,
# SLICE_VIEWS, SRAM_LIB_DIR, SDC_DIR and OUT in the environment. Each corner
# is loaded in a session of its own, so that a view never mixes the slow
# and fast delays.

set platform $::env(FLOW_HOME)/platforms/asap7
set view     $::env(VIEW)
set corner   $::env(CORNER)
set process  [dict get {slow SS typical TT fast FF} $corner]
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

foreach vt {R L} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
read_liberty $::env(SRAM_LIB_DIR)/fakeram7_64x256.lib
read_liberty $::env(SRAM_LIB_DIR)/fakeram7_64x21.lib
read_liberty $::env(SLICE_VIEWS)/port_slice_$corner.lib

read_db $::env(DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  write_abstract_lef -bloat_factor 10 $::env(OUT)
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one process corner, so every corner's
# file carries the same values under its own name.
if {$view eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT)
  exit
}

# ----------------------------------------------------------------------------
# Constraints and timing
# ----------------------------------------------------------------------------

# The mode's constraints are read on the built tree. The hand-off SDC is
# written expanded, so that it needs none of the project's procedures. The
# timing view is written without the input drivers, which
# write_timing_model would count into every arc.
set ::clock_tree_built 1
if {$view eq "liberty"} {
  set ::sdc_views 1
}
read_sdc $::env(SDC_DIR)/ring_stop.$::env(MODE).sdc
set_propagated_clock [all_clocks]

if {$view eq "sdc"} {
  write_sdc -no_timestamp $::env(OUT)
  exit
}

read_spef $::env(SPEF)

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUT)
