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
# above the leaf buffer nearest to it, so that the macro is clocked with
# the registers around it.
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
  set parent [[$best findITerm A] getNet]

  # MACRO_CLOCK_LEVELS_UP more buffers up the tree clock the macro that
  # much earlier than the registers around it, which takes hold time from
  # its inputs and gives it to its outputs. The gate's own delay takes the
  # place of the leaf buffer's.
  for {set level 0} {$level < $::env(MACRO_CLOCK_LEVELS_UP)} {incr level} {
    set driver ""
    foreach parent_iterm [$parent getITerms] {
      if {[$parent_iterm isOutputSignal]} {
        set driver [$parent_iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
  }
  $iterm connect $parent
  puts [format "Clock tree: %s of %s from %s, beside %s" $gate_name $macro_name [$parent getName] [$best getName]]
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
