# ============================================================================
# scan_swap.tcl  Swap flip-flops for mux-D scan flops
# ============================================================================

# The router has no scan commands, so this is done on the database. Each
# DFFHQNx1 to x3 is replaced by the SDFH of its size and threshold under the
# same name, with the same D, CLK and QN nets; its SE goes to scan_en, and
# SI is joined when the chains are stitched after global placement. The
# masters differ in their pins, so the instance is made anew.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}

if {[llength $plain]} {
  error "flip-flops without a scan twin: [lrange $plain 0 9]"
}
puts "Scan swap: $swapped flip-flops"
