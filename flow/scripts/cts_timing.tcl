# ============================================================================
# cts_timing.tcl -- macros on the register tree, timing repair
# ============================================================================

set block [ord::get_db_block]

# Net that reaches a port through buffers alone, else empty
proc buffered_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Leaf buffers of the register tree
# ----------------------------------------------------------------------------

# A leaf buffer clocks registers and reaches its clock port through buffers
# alone, so no clock gate stands between.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves [list $inst [buffered_root $net] [pin_centre $output]]
  }
}

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Each macro's gate stands beside the macro's clock pin, placed there with
# the floorplan, and drives that pin alone. Its clock comes from the net
# that feeds the leaf buffer nearest to it, or from a net some buffer levels
# higher up, which clocks the macro earlier than the registers around it.
set gates {}
foreach entry $::macro_clock_pins {
  lassign $entry gate_name clock_name macro_name
  set gate [$block findInst $gate_name]
  set iterm [$gate findITerm CLK]
  lassign [pin_centre $iterm] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf buffer root centre
    if {$root ne $clock_name} {
      continue
    }
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 950 "Clock tree: no leaf buffer of $clock_name for $gate_name."
  }

  # Nets from the leaf buffer's input up the tree, each one buffer level
  # higher than the one before
  set taps [list [[$best findITerm A] getNet]]
  while {[llength $taps] <= $::env(MACRO_CLOCK_LEVELS_MAX)} {
    set driver ""
    foreach tap_iterm [[lindex $taps end] getITerms] {
      if {[$tap_iterm isOutputSignal]} {
        set driver [$tap_iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend taps [[$driver findITerm A] getNet]
  }
  set level [expr {min($::env(MACRO_CLOCK_LEVELS_UP), [llength $taps] - 1)}]
  $iterm connect [lindex $taps $level]
  lappend gates [list $gate $macro_name $best $taps $level]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------

# The fakerams ask 50 ps of hold on every input, which a lead of the macro
# clock over the registers that drive them pays for. The same lead is taken
# from the read data's hold at the registers that capture it, so each gate
# moves to the tap whose lead comes nearest MACRO_CLOCK_LEAD, measured
# against the registers of its leaf buffer. The tap's arrival is taken at
# the output of the buffer that drives it, and the gate's own delay and
# wire from the first tap.
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

foreach entry $gates {
  lassign $entry gate macro_name leaf taps level
  set registers {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [late_arrival "[[$iterm getInst] getName]/CLK"]
    }
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set macro_arrival [late_arrival "$macro_name/clk"]

  set tap_arrivals {}
  foreach tap $taps {
    set arrival ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lappend tap_arrivals $arrival
  }
  set delay [expr {$macro_arrival - [lindex $tap_arrivals $level]}]

  set chosen $level
  set chosen_error 1e9
  for {set candidate 0} {$candidate < [llength $taps]} {incr candidate} {
    set lead [expr {$register_arrival - [lindex $tap_arrivals $candidate] - $delay}]
    set error [expr {abs($lead - $::env(MACRO_CLOCK_LEAD))}]
    if {$error < $chosen_error} {
      set chosen $candidate
      set chosen_error $error
    }
  }
  set iterm [$gate findITerm CLK]
  if {$chosen != $level} {
    $iterm disconnect
    $iterm connect [lindex $taps $chosen]
  }
  puts [format "Clock tree: %s of %s from %s, %d levels above %s, lead %.1f ps" \
    [$gate getName] $macro_name [[lindex $taps $chosen] getName] $chosen [$leaf getName] \
    [expr {$register_arrival - [lindex $tap_arrivals $chosen] - $delay}]]
}

estimate_parasitics -placement
puts "Clock tree built"
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The placement estimate read hold up to 44 ps better than sign-off on R7,
# at SRAM inputs behind long wires, so hold can wait for the global route,
# whose estimate came within 8 ps.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
if {$::env(CTS_REPAIR_HOLD)} {
  set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_MARGIN)
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "Clock tree repaired"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
