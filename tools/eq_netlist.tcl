# ============================================================================
# eq_netlist.tcl  Netlist copy for eqcheck without scan outputs
# ============================================================================

# tclsh tools/eq_netlist.tcl IN OUT PORT..
# The named outputs become wires, so that eqcheck compares the ports that the
# reference keeps, and cells without pins (taps) are dropped.

lassign $argv in_path out_path
set ports [lrange $argv 2 end]

set in [open $in_path]
set text [read $in]
close $in

foreach port $ports {
  regsub -all "\\m$port\\M,\\s*" $text {} text
  regsub -all ",\\s*\\m$port\\M(\\s*\\))" $text {\1} text
  regsub -all "output(\\s+\\\[\[^\\\]\]+\\\])?(\\s+)$port\\s*;" $text "wire\\1\\2$port;" text
}
regsub -all -line {^\s*TAPCELL_\S+\s+\S+\s*\(\s*\);\s*$} $text {} text

set out [open $out_path w]
puts -nonewline $out $text
close $out
