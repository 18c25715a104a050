# ============================================================================
# write_views.tcl  Slice abstract and one corner's timing view
# ============================================================================

# Run by the router (make abstract-port_slice), with RESULTS_DIR, CORNER (slow, typical or fast),
# SRAM_LIB_DIR and VIEW_SOURCE (6_final, or a stage such as 3_3_place_gp) in the
# environment. One corner is loaded per session, so that the fast view keeps
# the fast clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)
set process  [dict get {slow SS typical TT fast FF} $corner]
set lib_dir  $platform/lib/NLDM

foreach vt {R L} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
read_liberty $::env(SRAM_LIB_DIR)/fakeram7_64x256.lib
read_liberty $::env(SRAM_LIB_DIR)/fakeram7_64x21.lib

read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set ::sdc_views 1

# A routed slice is timed on its built tree with extracted wires, a placed
# one on ideal clocks with estimated wires.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/port_slice_$corner.lib
# The abstract keeps the shapes, grown until they merge. An abstract that
# blocks each layer over the whole die also covers the pins, and the top's
# router found no access to any of them (DRT-0073).
if {$corner eq "slow"} {
  # The slice's routing obstructions beside its pins hold no metal, and
  # are left out so that the top's vias onto the pins may use that room.
  # Written into the abstract, they met the top's vias onto the inner-end
  # M4 pins as M5 shorts that the merged layout does not have.
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set lef_file $::env(RESULTS_DIR)/port_slice.lef
  write_abstract_lef -bloat_factor 10 $lef_file

  # The merged M6 obstructions stand for signal wires of the least width,
  # since the M6 straps are written again as the supply pins. Taken as wide
  # metal they asked the top's wires for 0.072 um of room where the merged
  # layout needs 0.032 um, and the top's router left a spacing fault there.
  set m6_width [expr {double([[[ord::get_db_tech] findLayer M6] getWidth]) \
    / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set split [string first "\n  OBS\n" $text]
  if {$split < 0} {
    error "no obstructions in $lef_file"
  }
  set obstructions [string range $text $split end]
  if {[regsub {\n(\s*)LAYER M6 ;} $obstructions "\n\\1LAYER M6 DESIGNRULEWIDTH $m6_width ;" obstructions] != 1} {
    error "no M6 obstruction in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel "[string range $text 0 [expr {$split - 1}]]$obstructions"
  close $channel
}
