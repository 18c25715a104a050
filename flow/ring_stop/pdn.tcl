# ============================================================================
# pdn.tcl  Top power grid, M7 to M9 over the slices' M6
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strip grid
# ----------------------------------------------------------------------------

# M7 crosses the slices' M6 straps every 5.4 um and, through via stacks,
# the rails in the top's own rows. The wide straps and the cut pitches follow
# the kit's via spacing rules above M6.
define_pdn_grid -name strip -voltage_domains CORE -pins M9

add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0

# M8 carries the bump current across the strip to the columns of the other
# rail, so each rail has a strap every 5.4 um, as close as the 1 um spacing
# rule of wide M8 lets a pair stand.
add_pdn_stripe -grid strip -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# M9 straps stand every 25 um in the order VSS, VDD, VDD, VSS, so that the
# bump columns (VSS at x = 24.2 + 100 k, VDD at 74.2 + 100 k) are 50 um apart
# and each strap without a bump lies 25 um from a bump column of its rail.
# Under each 16 um pad four 2 um straps, the widest that M9 allows, stand
# 4.5 um apart, because the grid builder drops straps of one net 4 um apart.
foreach shift {-6.75 -2.25 2.25 6.75} {
  add_pdn_stripe -grid strip -layer M9 -nets VSS -width 2.0 -pitch 100.0 -offset [expr {24.2 + $shift}]
  add_pdn_stripe -grid strip -layer M9 -nets VDD -width 2.0 -pitch 100.0 -offset [expr {74.2 + $shift}]
}
add_pdn_stripe -grid strip -layer M9 -nets VDD -width 1.6 -pitch 100.0 -offset 49.2
add_pdn_stripe -grid strip -layer M9 -nets VSS -width 1.6 -pitch 100.0 -offset 99.2

add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M7 M8}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The strip's M7 straps cross each slice's M6 supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells port_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Queue SRAMs
# ----------------------------------------------------------------------------

# M5 straps over each macro cross its M4 supply rails, and M6 straps join
# them to the strip's M7.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram7_64x21} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
