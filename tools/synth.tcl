# ============================================================================
# synth.tcl  gatesyn synthesis of either level
# ============================================================================

# gatesyn tools/synth.tcl TOP OUT_DIR SOURCE..
# Environment: SYNTH_THREADS, SRAM_LIB_DIR (default build/views), SLICE_LIB
# (the placed slice's slow view, read at the top when it exists).

lassign $argv top out_dir
set sources [lrange $argv 2 end]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries: slow corner, standard cells first for the units, macros last
# ----------------------------------------------------------------------------

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir   $flow_home/platforms/asap7/lib/NLDM
foreach vt {R L} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}

if {$top eq "ring_stop" && [info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
  puts "port_slice timing from $::env(SLICE_LIB)"
  read_liberty $::env(SLICE_LIB)
}

# The project's SRAM views keep the kit's timing. Before they are built the
# kit's own Liberty serves, which times the same.
set sram_dir [expr {[info exists ::env(SRAM_LIB_DIR)] ? $::env(SRAM_LIB_DIR) : "build/views"}]
foreach sram {fakeram7_64x256 fakeram7_64x21} {
  if {[file exists $sram_dir/$sram.lib]} {
    read_liberty $sram_dir/$sram.lib
  } else {
    puts "Warning: no $sram_dir/$sram.lib, reading the kit's view"
    read_liberty $lib_dir/$sram.lib
  }
}

# DFFHQx4 has no scan twin. Scan flops come from the swap after the
# floorplan, and latch, asynchronous and negative-edge cells are barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------------

read_rtl -top $top -include rtl -language 1364-2005 {*}$sources
if {$top eq "ring_stop"} {
  read_rtl -blackbox port_slice
}

# Registers keep their names and polarity so that equivalence and the
# sign-off rtl check pair them with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
