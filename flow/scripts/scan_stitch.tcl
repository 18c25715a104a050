# ============================================================================
# scan_stitch.tcl  Scan chains by placement
# ============================================================================

# Chain c runs from scan_in[c] to scan_out[c]. At the top, chains 0 to 39
# pass through a segment of top flops and then chain c mod 10 of slice c / 10
# (SCAN_SLICE_CHAINS per slice), and the rest hold top flops only. The flops
# are cut into stripes along x, one for each chain, and each chain takes the
# stripe nearest its slice. Each stripe is walked in bands of ten rows,
# alternating direction. SDFH has only QN, so each flop inverts the shifted
# data; the order of each chain is written for the scan shift simulation.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set chains    $::env(SCAN_CHAINS)
set per_slice [expr {[info exists ::env(SCAN_SLICE_CHAINS)] ? $::env(SCAN_SLICE_CHAINS) : 0}]
set longest   1000
set band      [expr {10 * 0.27}]
set ::scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Flops and slices
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {[$box xMin] + [$box getDX] / 2}] [expr {[$box yMin] + [$box getDY] / 2}] $inst]
  }
}

# slices in the order of their number in the instance name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "port_slice"} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
      error "slice [$inst getName] has no number"
    }
    lappend slices [list $number $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]

# ----------------------------------------------------------------------------
# Stripes, and the chain that takes each
# ----------------------------------------------------------------------------

set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set targets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice_number [expr {$per_slice ? $chain / $per_slice : -1}]
  if {$slice_number >= 0 && $slice_number < [llength $slices]} {
    set box [[lindex $slices $slice_number] getBBox]
    lappend targets [list [expr {[$box xMin] + [$box getDX] / 2}] $chain]
  } else {
    lappend targets [list $die_centre $chain]
  }
}
set chain_order [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $targets]] { lindex $entry 1 }]

# Chains that pass a slice take fewer top flops, so that every chain comes
# out about as long. The slice's chain lengths come from its own stitch.
set slice_length {}
if {[info exists ::env(SLICE_SCAN_ORDER)] && [llength $slices]} {
  set file [open $::env(SLICE_SCAN_ORDER)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (\d+)} $line -> slice_chain length]} {
      dict set slice_length $slice_chain $length
    }
  }
  close $file
}
set passed_length {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$per_slice && $chain / $per_slice < [llength $slices]} {
    dict set passed_length $chain [dict get $slice_length [expr {$chain % $per_slice}]]
  } else {
    dict set passed_length $chain 0
  }
}

set count [llength $flops]
set passed [tcl::mathop::+ {*}[dict values $passed_length]]
set level [expr {double($count + $passed) / $chains}]
set shares {}
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set share [expr {max(0, int($level - [dict get $passed_length $chain]))}]
  dict set shares $chain $share
  incr total $share
}
for {set chain 0} {$total < $count} {set chain [expr {($chain + 1) % $chains}]} {
  dict incr shares $chain
  incr total
}

set flops [lsort -real -index 0 $flops]
set stripes {}
set first 0
foreach chain $chain_order {
  set last [expr {$first + [dict get $shares $chain] - 1}]
  set members {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set row [expr {int($y / ($band * $dbu))}]
    lappend members [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set members [lsort -real -index 1 $members]
  set members [lsort -integer -index 0 $members]
  set order [lmap member $members { lindex $member 2 }]

  # Where a level asks for it, the flops behind one clock gate follow each
  # other within a window of bands, groups in the order in which the walk
  # meets them. Shift paths between gated branches carry their skew, and at
  # the top two thirds of the hold buffers sat on scan inputs. The window
  # keeps the chains from sweeping a whole stripe for each group.
  if {[info exists ::env(SCAN_ORDER_BY_CLOCK)]} {
    set groups [dict create]
    foreach inst $order {
      set box [$inst getBBox]
      set window [expr {int(([$box yMin] + [$box getDY] / 2) / ($band * $dbu)) / $::env(SCAN_ORDER_BY_CLOCK)}]
      dict lappend groups "$window [[[$inst findITerm CLK] getNet] getName]" $inst
    }
    set order [concat {*}[dict values $groups]]
  }
  dict set stripes $chain $order
  set first [expr {$last + 1}]
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc fresh_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A placed buffer of the chain, near the cell or port that it serves and
# inside the core.
proc chain_buffer {name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::scan_buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::scan_buffer getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::scan_buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_place {name} {
  set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# The net that leaves scan_in[c]: behind the port buffer, or a new one.
proc chain_start {chain} {
  set name "scan_in\[$chain\]"
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  set start [fresh_net "scan_in_chain_$chain"]
  chain_buffer "scan_in_buffer_$chain" $net $start {*}[port_place $name]
  return $start
}

# Joins the last net of chain c to scan_out[c]. A buffer beside the last cell
# drives the wire to the port, so that the chain puts no long wire on a
# functional net; it feeds the port buffer where there is one.
proc chain_end {chain last x y} {
  set name "scan_out\[$chain\]"
  set net [port_net $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tail [fresh_net "scan_out_chain_$chain"]
  chain_buffer "scan_out_buffer_$chain" $last $tail $x $y
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $tail
    remove_if_tie $old
    return
  }
  if {$driver ne ""} {
    $driver disconnect
    remove_if_tie_inst [$driver getInst]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  $bterm disconnect
  $bterm connect $tail
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

proc remove_if_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_if_tie_inst [$iterm getInst]
    }
  }
}

proc remove_if_tie_inst {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

proc qn_net {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [fresh_net "[$inst getName]_scan_qn"]
  }
  return [$qn getNet]
}

set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [dict get $stripes $chain]
  set net [chain_start $chain]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [qn_net $inst]
  }
  set length [expr {[llength $members] + [dict get $passed_length $chain]}]

  set slice_number [expr {$per_slice ? $chain / $per_slice : -1}]
  if {$slice_number >= 0 && $slice_number < [llength $slices]} {
    set slice [lindex $slices $slice_number]
    set slice_chain [expr {$chain % $per_slice}]
    set slice_in [$slice findITerm "scan_in\[$slice_chain\]"]
    set slice_out [$slice findITerm "scan_out\[$slice_chain\]"]
    # a buffer of its own keeps the slice's scan input off functional nets
    set hand_over [fresh_net "[$slice getName]_scan_in_$slice_chain"]
    set box [$slice_in getBBox]
    chain_buffer "scan_slice_buffer_$chain" $net $hand_over [$box xMin] [$box yMin]
    $slice_in disconnect
    $slice_in connect $hand_over
    set net [$slice_out getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      if {$net ne "NULL"} {
        $slice_out disconnect
      }
      set net [fresh_net "[$slice getName]_scan_out_$slice_chain"]
      $slice_out connect $net
    }
    lappend members "[$slice getName]/chain$slice_chain"
  }

  if {$slice_number >= 0 && $slice_number < [llength $slices]} {
    set box [$slice_out getBBox]
  } else {
    set box [[lindex $members end] getBBox]
  }
  chain_end $chain $net [$box xMin] [$box yMin]
  if {$length > $longest} {
    error "scan chain $chain holds $length flops, over $longest"
  }
  lappend report [list $chain $length $members]
}

# chain and port buffers join the supply nets
global_connect

set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry $report {
  lassign $entry chain length members
  set names [lmap member $members { expr {[string match */chain* $member] ? $member : [$member getName]} }]
  puts $out "chain $chain $length [join $names]"
}
close $out
puts "Scan stitch: [llength $flops] flops in $chains chains, the longest [tcl::mathfunc::max {*}[lmap entry $report { lindex $entry 1 }]]"
