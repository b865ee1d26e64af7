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
# Macro clock buffers
# ----------------------------------------------------------------------------

# A macro clock pin loads about 25 fF, so two macros hung on a far leaf net
# saw 200 ps of slew. Each macro gets a leaf buffer of its own beside its
# pin instead, fed from the net above the nearest leaf buffer, so that it
# is clocked with the registers around it.
set dbu [$block getDefUnits]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name clock_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm clk]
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
    utl::error FLW 950 "Clock tree: no leaf buffer of $clock_name for $inst_name."
  }
  set parent [[$best findITerm A] getNet]

  # MACRO_CLOCK_LEVELS_UP more buffers up the tree clock the macro that
  # much earlier than the registers around it, which takes hold time from
  # its inputs and gives it to its outputs.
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

  # The buffer stands outside the halo on the pin side of the macro
  set box [$macro getBBox]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  if {$x < [$box xCenter]} {
    set buffer_x [expr {[$box xMin] - $halo - [$macro_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_${index}_$clock_name]
  $buffer setLocation $buffer_x [expr {$y - [$macro_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_${index}_$clock_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "Clock tree: %s from %s, beside %s" $inst_name [$parent getName] [$best getName]]
  incr index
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
