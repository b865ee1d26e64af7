# ============================================================================
# units.tcl -- macros by role and cell area by unit
# ============================================================================

# Order of a macro in its group: the number after g_bank, as in g_bank[3],
# or buffer and half for staging, as in u_buf_b_lo (2)
proc macro_index {name} {
  if {[regexp {g_bank\D*(\d+)} $name -> index]} {
    return $index
  }
  if {[regexp {u_buf_([a-z])_(lo|hi)} $name -> buffer half]} {
    return [expr {2 * ([scan $buffer %c] - [scan a %c]) + ($half eq "hi")}]
  }
  return 0
}

# Macros of one master whose names match a pattern, in index order
proc macros_by_role {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [macro_index [$inst getName]] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc dict_or_zero {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return 0.0
}

# Standard-cell area by unit (um2). Synthesis keeps unit names on registers
# only, so every other cell joins the unit of a named cell that it drives,
# looked for forward through the logic, and else the top.
proc unit_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set unit_of [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit]} {
      dict set unit_of $inst $unit
    } else {
      lappend pending $inst
    }
  }

  for {set pass 0} {$pass < 40 && [llength $pending] > 0} {incr pass} {
    set left {}
    foreach inst $pending {
      set found ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach sink [$net getITerms] {
          set other [$sink getInst]
          if {[dict exists $unit_of $other]} {
            set found [dict get $unit_of $other]
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        lappend left $inst
      } else {
        dict set unit_of $inst $found
      }
    }
    if {[llength $left] == [llength $pending]} {
      break
    }
    set pending $left
  }
  foreach inst $pending {
    dict set unit_of $inst top
  }

  set areas [dict create]
  dict for {inst unit} $unit_of {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict set areas $unit [expr {[dict_or_zero $areas $unit] + $area}]
  }
  return $areas
}
