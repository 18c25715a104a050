# ============================================================================
# test_sram_views.tcl  SRAM Liberty views against the kit
# ============================================================================

# Access energy in pJ
set macros {
  fakeram7_64x256 3.0
  fakeram7_64x21  0.4
}
set enable_pin ce_in
set clock_pin  clk
set timing_tables {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
proc read_liberty_file {path} {
  set in [open $path r]
  set text [read $in]
  close $in
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set tokens [regexp -all -inline {"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+} $text]
  set position 0
  set items [parse_items $tokens position]
  if {$position != [llength $tokens]} {
    error "$path: unexpected '[lindex $tokens $position]' at token $position"
  }
  return $items
}

# Item forms: {attr NAME VALUE}, {complex NAME ARGS}, {group NAME ARGS ITEMS}
proc parse_items {tokens position_name} {
  upvar $position_name position
  set items {}
  while {$position < [llength $tokens] && [lindex $tokens $position] ne "\}"} {
    set name [lindex $tokens $position]
    set next [lindex $tokens [incr position]]
    incr position
    if {$next eq ":"} {
      set value {}
      while {[lindex $tokens $position] ne ";"} {
        if {$position >= [llength $tokens]} {
          error "attribute $name has no ';'"
        }
        lappend value [string trim [lindex $tokens $position] \"]
        incr position
      }
      incr position
      lappend items [list attr $name [join $value " "]]
    } elseif {$next eq "("} {
      set arguments {}
      while {[lindex $tokens $position] ne ")"} {
        if {$position >= [llength $tokens]} {
          error "$name has no ')'"
        }
        set token [lindex $tokens $position]
        if {$token ne ","} {
          lappend arguments [normalize $token]
        }
        incr position
      }
      incr position
      if {[lindex $tokens $position] eq "\{"} {
        incr position
        set body [parse_items $tokens position]
        if {[lindex $tokens $position] ne "\}"} {
          error "group $name ([join $arguments ,]) is not closed"
        }
        incr position
        lappend items [list group $name $arguments $body]
      } else {
        if {[lindex $tokens $position] eq ";"} {
          incr position
        }
        lappend items [list complex $name $arguments]
      }
    } else {
      error "unexpected '$next' after '$name'"
    }
  }
  return $items
}

# "0.1, 0.2" and 0.1,0.2 compare equal
proc normalize {token} {
  set parts {}
  foreach part [split [string trim $token \"] ,] {
    lappend parts [string trim $part]
  }
  return [join $parts ,]
}

# One line per attribute with its group path, internal_power left out
proc flatten {items path} {
  set lines {}
  foreach item $items {
    lassign $item kind name third body
    switch $kind {
      attr {
        lappend lines "$path $name : $third"
      }
      complex {
        lappend lines "$path $name ([join $third { }])"
      }
      group {
        if {$name eq "internal_power"} {
          continue
        }
        set group_path "$path/$name\([join $third { }]\)"
        lappend lines "$group_path \{"
        lappend lines {*}[flatten $body $group_path]
      }
    }
  }
  return $lines
}

proc find_groups {items name} {
  set found {}
  foreach item $items {
    if {[lindex $item 0] eq "group"} {
      if {[lindex $item 1] eq $name} {
        lappend found $item
      }
      lappend found {*}[find_groups [lindex $item 3] $name]
    }
  }
  return $found
}

proc attribute {items name} {
  foreach item $items {
    if {[lindex $item 0] eq "attr" && [lindex $item 1] eq $name} {
      return [lindex $item 2]
    }
  }
  return ""
}

# Energy unit in pJ from capacitive_load_unit and voltage_unit
proc energy_unit_pj {library} {
  set scale {f 1e-3 p 1.0 n 1e3 u 1e6 m 1e9}
  set body [lindex $library 0 3]
  set capacitance ""
  foreach item $body {
    if {[lindex $item 0] eq "complex" && [lindex $item 1] eq "capacitive_load_unit"} {
      set capacitance [lindex $item 2]
    }
  }
  set voltage [attribute $body voltage_unit]
  if {![regexp {^([0-9.]+),(\w)f$} [join $capacitance ,] -> cap_value cap_prefix]} {
    error "capacitive_load_unit '$capacitance' not understood"
  }
  if {$voltage ne "1V"} {
    error "voltage_unit '$voltage' not understood"
  }
  return [expr {$cap_value * [dict get $scale $cap_prefix]}]
}

# Liberty boolean to Tcl expr, pins taken from the values dict
proc evaluate_when {when values} {
  set tokens [regexp -all -inline {[A-Za-z_][\w\[\]]*|[!&*|+^()01]|'} $when]
  set result ""
  set previous ""
  foreach token $tokens {
    if {$token eq "'"} {
      error "postfix ' in when '$when' not supported"
    }
    set operand [regexp {^[A-Za-z_01(!]} $token]
    if {$operand && [regexp {^[A-Za-z_01)]} $previous]} {
      append result " && "
    }
    switch -- $token {
      & - * {append result " && "}
      | - + {append result " || "}
      ^     {append result " ^ "}
      !     {append result "!"}
      ( - ) - 0 - 1 {append result $token}
      default {
        if {![dict exists $values $token]} {
          error "when '$when' names unknown pin $token"
        }
        append result [dict get $values $token]
      }
    }
    set previous $token
  }
  return [expr $result]
}

proc table_values {group unit} {
  set numbers {}
  foreach item [lindex $group 3] {
    if {[lindex $item 0] eq "complex" && [lindex $item 1] eq "values"} {
      foreach row [lindex $item 2] {
        foreach number [split $row ,] {
          lappend numbers [expr {$number * $unit}]
        }
      }
    }
  }
  return $numbers
}

# ----------------------------------------------------------------------------
# One view against its kit file
# ----------------------------------------------------------------------------
proc check_view {kit_path view_path access_pj} {
  global enable_pin clock_pin timing_tables
  set errors {}
  if {[catch {
    set kit [read_liberty_file $kit_path]
    set view [read_liberty_file $view_path]
  } message]} {
    return [list "parse: $message"]
  }

  # header
  set in [open $view_path r]
  set first_line [gets $in]
  close $in
  if {![string match "*Generated by scripts/sram_views.tcl*" $first_line]} {
    lappend errors "header does not name the generator"
  }

  # everything but internal power
  set kit_lines [flatten $kit ""]
  set view_lines [flatten $view ""]
  set table_count 0
  set capacitance_count 0
  foreach line $kit_lines {
    if {[regexp "/([join $timing_tables |])\\(\[^/\]*\\) \\\{$" $line]} {
      incr table_count
    }
    if {[regexp { capacitance : } $line]} {
      incr capacitance_count
    }
  }
  if {$table_count == 0 || $capacitance_count == 0} {
    lappend errors "kit file has no timing tables or pin capacitances"
  }
  set length [expr {max([llength $kit_lines], [llength $view_lines])}]
  set differences 0
  for {set i 0} {$i < $length} {incr i} {
    set kit_line [lindex $kit_lines $i]
    set view_line [lindex $view_lines $i]
    if {$kit_line ne $view_line} {
      lappend errors "differs from kit: '$view_line', kit has '$kit_line'"
      if {[incr differences] >= 5} {
        break
      }
    }
  }

  # energy per access
  if {[catch {set unit [energy_unit_pj $view]} message]} {
    lappend errors $message
    return $errors
  }
  set pins {}
  foreach pin_group [concat [find_groups $view pin] [find_groups $view bus]] {
    set pin [lindex $pin_group 2 0]
    dict set pins $pin 0
    foreach power [find_groups [lindex $pin_group 3] internal_power] {
      lappend powers [list $pin $power]
    }
  }
  if {![info exists powers]} {
    lappend errors "no internal_power group"
    return $errors
  }
  set others [lsearch -all -inline -not [dict keys $pins] $enable_pin]
  foreach enable {0 1} {
    set expected [expr {$enable ? $access_pj : 0.0}]
    for {set combination 0} {$combination < (1 << [llength $others])} {incr combination} {
      set values [dict create $enable_pin $enable]
      set bit 0
      foreach other $others {
        dict set values $other [expr {($combination >> $bit) & 1}]
        incr bit
      }
      set rise_low 0.0
      set rise_high 0.0
      foreach entry $powers {
        lassign $entry pin power
        set when [attribute [lindex $power 3] when]
        if {[catch {set active [expr {$when eq "" || [evaluate_when $when $values]}]} message]} {
          lappend errors $message
          return $errors
        }
        if {!$active} {
          continue
        }
        foreach table [find_groups [lindex $power 3] rise_power] {
          set numbers [table_values $table $unit]
          if {$pin ne $clock_pin} {
            if {[tcl::mathfunc::max 0 {*}$numbers] != 0.0 || [tcl::mathfunc::min 0 {*}$numbers] != 0.0} {
              lappend errors "pin $pin has rise energy $numbers pJ"
            }
            continue
          }
          set rise_low [expr {$rise_low + [tcl::mathfunc::min {*}$numbers]}]
          set rise_high [expr {$rise_high + [tcl::mathfunc::max {*}$numbers]}]
        }
        foreach table [find_groups [lindex $power 3] fall_power] {
          set numbers [table_values $table $unit]
          if {[tcl::mathfunc::max 0 {*}$numbers] != 0.0 || [tcl::mathfunc::min 0 {*}$numbers] != 0.0} {
            lappend errors "pin $pin has fall energy $numbers pJ"
          }
        }
      }
      foreach rise [list $rise_low $rise_high] {
        if {abs($rise - $expected) > 1e-9} {
          lappend errors "clock rise energy $rise pJ at $values, expected $expected pJ"
        }
      }
    }
  }
  return [lsort -unique $errors]
}

# ----------------------------------------------------------------------------
# Views, then altered copies that must fail
# ----------------------------------------------------------------------------
if {[llength $argv] != 3} {
  puts stderr "usage: tclsh test_sram_views.tcl KIT_DIR VIEW_DIR WORK_DIR"
  exit 2
}
lassign $argv kit_dir view_dir work_dir
set case_dir [file join [file dirname [file normalize [info script]]] cases]
set cases [lsort [glob -nocomplain -directory $case_dir sram_view_*.sed]]
if {[llength $cases] == 0} {
  puts "FAIL no altered views in $case_dir"
  exit 1
}
file mkdir $work_dir
set failures 0

foreach {macro access_pj} $macros {
  set kit_path [file join $kit_dir $macro.lib]
  set view_path [file join $view_dir $macro.lib]
  set readable 1
  foreach path [list $kit_path $view_path] {
    if {![file readable $path]} {
      puts "FAIL $macro: cannot read $path"
      incr failures
      set readable 0
    }
  }
  if {!$readable} {
    continue
  }

  set errors [check_view $kit_path $view_path $access_pj]
  if {[llength $errors] == 0} {
    puts "PASS $macro: timing as the kit's, $access_pj pJ per access, none while $enable_pin is 0"
  } else {
    puts "FAIL $macro:\n  [join $errors "\n  "]"
    incr failures
  }

  foreach case $cases {
    set name [file rootname [file tail $case]]
    set altered [file join $work_dir ${name}_$macro.lib]
    exec sed -f $case $view_path > $altered
    if {[exec cat $altered] eq [exec cat $view_path]} {
      puts "FAIL $macro $name: the case changes nothing"
      incr failures
      continue
    }
    set errors [check_view $kit_path $altered $access_pj]
    if {[llength $errors] == 0} {
      puts "FAIL $macro $name: altered view accepted"
      incr failures
    } else {
      puts "PASS $macro $name: rejected ([lindex $errors 0])"
    }
  }
}

if {$failures > 0} {
  puts "FAIL $failures"
  exit 1
}
