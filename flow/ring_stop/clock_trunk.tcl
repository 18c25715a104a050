# ============================================================================
# clock_trunk.tcl  Clock trunk from the north-edge root to the taps
# ============================================================================

source $::env(FLOW_DIR)/scripts/cts_prepare.tcl
source $::env(FLOW_DIR)/ring_stop/plan.tcl

set spine_middle [expr {$spine_y + $spine_height / 2}]
set column_middle [expr {($column_start + $column_end) / 2}]

# Hooks run inside a procedure, so the procedures below find the block
# for themselves.
proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  return $net
}

# ----------------------------------------------------------------------------
# Sinks of the root
# ----------------------------------------------------------------------------

set root [$block findNet fab_clk]
set root_x [lindex [pin_centre [lindex [[lindex [$root getBTerms] 0] getBPins] 0]] 0]

# Every load of the root is a register, a clock gate or a slice clock pin;
# the SRAM pins are off the net by now.
set sinks {}
foreach pin [$root getITerms] {
  if {[$pin isInputSignal]} {
    lappend sinks $pin
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Each tap takes the sinks in its box. The column is split into quarters
# at the spine's middle line and its own middle, and the stretches of spine
# between the column and the end regions hold R3 of each lane.
set reach [expr {$column_start - $end_width}]
set west_limit [expr {$end_width + 0.25 * $reach}]
set east_limit [expr {$strip_length - $west_limit}]
set taps [list \
  column_nw  [list $column_start $spine_middle $column_middle $strip_height] \
  column_ne  [list $column_middle $spine_middle $column_end $strip_height] \
  column_sw  [list $column_start 0 $column_middle $spine_middle] \
  column_se  [list $column_middle 0 $column_end $spine_middle] \
  west_spine [list $west_limit 0 $column_start $strip_height] \
  east_spine [list $column_end 0 $east_limit $strip_height] \
  west_end   [list 0 0 $west_limit $strip_height] \
  east_end   [list $east_limit 0 $strip_length $strip_height]]

set slice_pins [dict create]
set tap_sinks [dict create]
foreach pin $sinks {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq "port_slice"} {
    regexp {(\d+)\D*$} [$inst getName] -> slice
    dict set slice_pins slice$slice $pin
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set found ""
  foreach {name box} $taps {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    error "clock trunk: sink [$inst getName] at $x, $y lies under no tap"
  }
  dict lappend tap_sinks $found $pin
}
if {[dict size $slice_pins] != 4} {
  error "clock trunk: [dict size $slice_pins] slice clock pins on fab_clk, not 4"
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The root buffer sits at the port on the north edge and drives the drop
# to the hub at the spine's middle line. From the hub the trunk runs west
# and east along that line in even steps to the slices' clock pins, which
# the last repeater of each side drives alone. The hub also drives the
# branches to the column's taps and to the SRAMs. The slices are reached
# first, since their own tree is the longest, and every other tap is
# delayed to them once the trees below the taps are built.
set trunk_nets {}
set ::clock_trunk_cells {}
set ::clock_trunk_branches {}
set ::spine_middle $spine_middle
proc trunk_buffer {name x y source} {
  set net [add_buffer [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] clock_trunk_$name $x $y \
    [[ord::get_db_block] findNet $source]]
  lappend ::clock_trunk_cells clock_trunk_$name
  return $net
}

lappend trunk_nets [trunk_buffer root $root_x [expr {$strip_height - $band_height - 4.0}] fab_clk]
lappend trunk_nets [trunk_buffer hub $root_x [expr {$spine_middle + 1.0}] clock_trunk_root_net]
lappend trunk_nets [trunk_buffer column $root_x [expr {$spine_middle - 2.0}] clock_trunk_hub_net]

set step $::env(CLOCK_TRUNK_STEP)
set repeaters [dict create]
foreach {side first second} {west slice0 slice2 east slice1 slice3} {
  set pin_x [lindex [pin_centre [dict get $slice_pins $first]] 0]
  set count [expr {int(ceil(abs($pin_x - $root_x) / $step))}]
  set source clock_trunk_hub_net
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$root_x + ($pin_x - $root_x) * $k / $count}]
    set net [trunk_buffer ${side}_$k $x $spine_middle $source]
    lappend trunk_nets $net
    dict set repeaters $side $k [list $x [$net getName]]
    set source [$net getName]
  }
  dict unset repeaters $side $count
  foreach slice [list $first $second] {
    set pin [dict get $slice_pins $slice]
    $pin disconnect
    $pin connect $net
  }
  puts [format "clock trunk: %s side, %d repeaters to the slice pins at x %.1f" $side $count $pin_x]
}

# Taps off the slices' path hang from a branch buffer beside the repeater
# nearest to them, so that their wires load the trunk by one pin only.
proc trunk_branch {repeaters side x} {
  set best ""
  set distance 1e9
  dict for {k entry} [dict get $repeaters $side] {
    lassign $entry repeater_x net
    if {abs($repeater_x - $x) < $distance} {
      set distance [expr {abs($repeater_x - $x)}]
      set best $k
    }
  }
  lassign [dict get $repeaters $side $best] repeater_x net
  set name ${side}_${best}_branch
  if {[[ord::get_db_block] findNet clock_trunk_${name}_net] eq "NULL"} {
    lappend ::clock_trunk_branches [trunk_buffer $name $repeater_x [expr {$::spine_middle - 2.0}] $net]
  }
  return [list clock_trunk_${name}_net $repeater_x]
}

# A tap further from its branch buffer than CLOCK_FEED_STEP is reached
# through repeaters at most that far apart along the spine. Driven over
# 262 um of bare wire from the branch, the west end tap of bab328f had
# 124 ps of delay at FF ahead of its first matching buffer, which hardly
# shrinks from SS to FF as the cells' delays do, so that its registers were
# clocked late against the column's at FF only, and its ring inputs missed
# hold there.
proc tap_feed {name source from_x x} {
  set count [expr {int(ceil(abs($x - $from_x) / $::env(CLOCK_FEED_STEP))) - 1}]
  for {set k 1} {$k <= $count} {incr k} {
    set feed_x [expr {$from_x + ($x - $from_x) * $k / ($count + 1)}]
    set net [trunk_buffer ${name}_feed_$k $feed_x [expr {$::spine_middle - 2.0}] $source]
    lappend ::clock_trunk_branches $net
    set source [$net getName]
  }
  return $source
}

# A tap buffer sits at the middle of its sinks.
set tap_nets [dict create]
set tap_buffer [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
foreach {name box} $taps {
  if {![dict exists $tap_sinks $name]} {
    puts "clock trunk: tap $name has no sinks and is left out"
    continue
  }
  set x 0.0
  set y 0.0
  foreach pin [dict get $tap_sinks $name] {
    lassign [[$pin getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength [dict get $tap_sinks $name]]
  set x [expr {$x / $count / $dbu}]
  set y [expr {$y / $count / $dbu}]
  switch -glob $name {
    column_* { set source clock_trunk_column_net }
    west_* - east_* {
      lassign [trunk_branch $repeaters [lindex [split $name _] 0] $x] source from_x
      set source [tap_feed $name $source $from_x $x]
    }
  }
  set net [add_buffer $tap_buffer clock_tap_$name $x $y [$block findNet $source]]
  foreach pin [dict get $tap_sinks $name] {
    $pin disconnect
    $pin connect $net
  }
  dict set tap_nets $name $net
  lappend ::clock_trunk_cells clock_tap_$name
  puts [format "clock trunk: tap %-10s %5d sinks, buffer at %6.1f %6.1f on %s" $name $count $x $y $source]
}

# ----------------------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a tap buffer of its own at the pin, fed from a
# branch of the hub for its half of the column, and is matched to the
# registers like any other tap. Hung on the nearest leaf of a quarter's
# tree instead, the south SRAMs drew 100 um leaf wires from the north
# quarters and made those quarters' registers up to 90 ps late.
foreach entry $::sram_clocks {
  set inst [$block findInst [lindex $entry 0]]
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] x y
  set half [expr {$y > $spine_middle ? "north" : "south"}]
  set branch clock_trunk_sram_${half}_net
  if {[$block findNet $branch] eq "NULL"} {
    lappend ::clock_trunk_branches [trunk_buffer sram_$half $root_x [expr {$spine_middle + ($half eq "north" ? 3.0 : -4.0)}] \
      clock_trunk_hub_net]
  }
  if {![regexp {(c?cw)_queue.*bank\D*(\d).*u_(data|check)} [lindex $entry 0] -> direction bank kind]} {
    error "clock trunk: SRAM [lindex $entry 0] names no direction, bank and kind"
  }
  set name sram_$direction${bank}_$kind
  set net [add_buffer $tap_buffer clock_tap_$name $x $y [$block findNet $branch]]
  $pin connect $net
  lappend ::clock_trunk_cells clock_tap_$name
  puts [format "clock trunk: tap %-16s SRAM clock pin at %6.1f %6.1f on %s" $name $x $y $branch]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The trunk runs on M6 along the spine and M7 across it, at the default
# width and spacing. The kit allows no wire on M6 and M7 between the least
# width (32 nm) and 160 nm, and a rule of twice the spacing, which the
# detailed router kept, made no difference to the markers that routing
# left at the east slices' inner ends. The taps are matched on the routed,
# extracted trunk (clock_routed_match.tcl), so its coupling is counted
# there.
set trunk_nets [concat $trunk_nets $::clock_trunk_branches]
set_net_routing -layers M6-M7 [lmap net $trunk_nets { $net getName }]

# ----------------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------------

# With a list of nets the tree builder leaves every other net as it is, the
# trunk included, and builds no tree behind a clock gate whose output is
# not listed. Listed together, the nets below gates get trees of their own
# that are not balanced against the nets above them. So the trees are built
# from the deepest gates up, one call a level, and each call balances its
# nets against the trees already standing behind their gates. The taps'
# own nets are left to the flow's call.
proc gated_nets {net depth} {
  set nets {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend nets [list [[$output getNet] getName] $depth] {*}[gated_nets [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}

set levels [dict create]
dict for {name net} $tap_nets {
  foreach entry [gated_nets $net 1] {
    dict lappend levels [lindex $entry 1] [lindex $entry 0]
  }
}
set_dont_use $::env(DONT_USE_CELLS)
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  puts "clock trunk: tree below [llength [dict get $levels $depth]] gates at depth $depth"
  clock_tree_synthesis -clk_nets [dict get $levels $depth]
}
puts "clock trunk: [llength $::clock_trunk_cells] trunk cells, [dict size $tap_nets] tap trees"
set ::env(CTS_ARGS) [list -clk_nets [dict values [dict map {name net} $tap_nets { $net getName }]]]
