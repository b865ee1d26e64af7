# ============================================================================
# clock_report.tcl -- clock insertion delay and skew by clock
# ============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set max_fanout $::env(CHECK_TREE_FANOUT)

# Cells that carry a clock on to further sinks
proc tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}

# ----------------------------------------------------------------------------
# Clock networks from their ports
# ----------------------------------------------------------------------------

set failures 0
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    puts "FAIL  clock $name has [llength $sources] sources, one port expected"
    incr failures
    continue
  }
  set bterm [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$bterm eq "NULL"} {
    puts "FAIL  clock $name does not start at a port"
    incr failures
    continue
  }

  # Walk the network, counting each net's loads and the sinks by kind
  set widest_net ""
  set widest 0
  set gates 0
  set buffers 0
  set pending [list [$bterm getNet]]
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[tree_cell $master]} {
        if {[string match ICG* [$master getName]]} {
          if {[$iterm getMTerm] ne [$master findMTerm CLK]} {
            continue
          }
          incr gates
        } else {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  puts [format "Clock %-5s  %6d tree buffers and inverters, %5d clock gates, widest net %s with %d loads" \
    $name $buffers $gates $widest_net $widest]
  if {$widest > $max_fanout} {
    puts "FAIL  no clock tree for $name: net $widest_net drives $widest pins, more than $max_fanout"
    incr failures
    continue
  }
  lappend clocks $clock
}

if {$failures} {
  puts "CLOCK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Insertion delay at the sinks
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}

proc summary {label values} {
  if {![llength $values]} {
    return [format "  %-10s %6d" $label 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "  %-10s %6d  %8.1f  %8.1f  %8.1f  %8.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

foreach clock $clocks {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "FAIL  no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    if {[$master isBlock]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  puts ""
  puts "Clock $name, late rising arrival at the sinks ([sta::unit_scale_abbrev_suffix time])"
  puts [format "  %-10s %6s  %8s  %8s  %8s  %8s" sinks count min mean max skew]
  puts [summary registers $registers]
  puts [summary macros $macros]
  puts [summary all [concat $registers $macros]]
  if {![llength $registers] && ![llength $macros]} {
    puts "FAIL  clock $name reaches no register"
    incr failures
  }
}

if {$failures} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
