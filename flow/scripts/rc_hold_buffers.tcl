# ============================================================================
# rc_hold_buffers.tcl -- hold buffers of one database and their ends
# ============================================================================

read_db $::env(RC_DB)
set block [ord::get_db_block]

# Tracing stops after this many cells, since a hold buffer set ahead of
# shared logic could otherwise reach a large cone.
set reach 200

# Loads of a net: sequential and macro pins end the trace, other cells are
# passed through. A scan input, a lockup latch of a chain and a scan_out
# port end a shift path.
proc trace_ends {start} {
  set ends [dict create scan 0 functional 0 sram 0]
  set logic 0
  set visited [dict create]
  set nets [lmap iterm [$start getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getNet
  }]
  while {[llength $nets] && [dict size $visited] < $::reach} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict incr ends [expr {[string match scan_out* [$bterm getName]] ? "scan" : "functional"}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict incr ends sram
      } elseif {[$master isSequential]} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]} {
          dict incr ends scan
        } else {
          dict incr ends functional
        }
      } elseif {![dict exists $visited [$inst getName]]} {
        dict set visited [$inst getName] 1
        if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
          incr logic
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  dict set ends logic $logic
  dict set ends cut [expr {[llength $nets] > 0}]
  return $ends
}

# One line a hold buffer. An ECO prefixes the names of its own cells, so
# its buffers read eco1_hold17822 and the like.
set out [open $::env(RC_OUT) w]
puts $out [join {buffer master scan functional sram logic cut} \t]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^([[:alnum:]]+_)?hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set ends [trace_ends $inst]
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] \
                     {*}[lmap key {scan functional sram logic cut} { dict get $ends $key }]] \t]
  incr count
}
close $out
puts "rc_hold_buffers: $count hold buffers in $::env(RC_DB)"
