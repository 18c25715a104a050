# ============================================================================
# scan_enable_sram.tcl  Netlist copy with one SRAM enabled in shift
# ============================================================================

# Usage: tclsh scan_enable_sram.tcl NETLIST OUT.v
#
# The first SRAM instance of the netlist takes its ce_in from the output of
# a scan flop, which toggles as the chains shift.

lassign $argv netlist_file out_file

set file [open $netlist_file]
set text [read $file]
close $file

if {![regexp -indices {\n\s*fakeram7_64x\d+\s+\\?(\S+)\s+\([^;]*?\.ce_in\(([^)]*)\)} $text -> name_range net_range]} {
  error "no SRAM instance with a ce_in pin in $netlist_file"
}
if {![regexp {\n\s*SDFH\w+\s+\\?(\S+)\s+\([^;]*?\.QN\(([^)]*)\)} $text -> flop toggling]} {
  error "no scan flop with a QN pin in $netlist_file"
}

set name [string range $text {*}$name_range]
set old  [string range $text {*}$net_range]
set text [string replace $text {*}$net_range $toggling]

set out [open $out_file w]
puts -nonewline $out $text
close $out
puts "scan sram: $name takes ce_in from $toggling, the output of $flop, in place of $old"
