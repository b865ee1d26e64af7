# ============================================================================
# clock_tree_load.tcl -- switched capacitance of the clk tree by load
# ============================================================================

foreach name {LOAD_DEF LOAD_SPEF LOAD_SDC} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  no file at $::env($name)"
    exit 1
  }
}

foreach lef $::env(LOAD_LEFS) {
  read_lef $lef
}
foreach lib $::env(LOAD_LIBS) {
  read_liberty $lib
}
read_def $::env(LOAD_DEF)
read_sdc $::env(LOAD_SDC)
set_cmd_units -time ns

set block [ord::get_db_block]
set port_name $::env(LOAD_PORT)
set volts $::env(LOAD_VOLTS)

set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL  the layout has no port $port_name on a net"
  exit 1
}
set period ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $port_name} {
      set period [get_property $clock period]
    }
  }
}
if {$period eq ""} {
  puts "FAIL  $::env(LOAD_SDC) defines no clock at the port $port_name"
  exit 1
}

# ----------------------------------------------------------------------------
# Extracted wire of every net
# ----------------------------------------------------------------------------

# Only the name map and each net's total capacitance are read. The names
# lose their escapes on both sides, since the SPEF escapes the dots of
# flat names and the DEF does not.
set channel [open $::env(LOAD_SPEF)]
set scale 1e-12
set names [dict create]
set wire_caps [dict create]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] ne "*"} {
    continue
  }
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> name cap]} {
    if {[regexp {^\*(\d+)$} $name -> index]} {
      set name [dict get $names $index]
    }
    dict set wire_caps [string map {\\ {}} $name] [expr {$cap * $scale}]
  } elseif {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
    set scale [expr {$value * [dict get {PF 1e-12 FF 1e-15 NF 1e-9 UF 1e-6 F 1.0} [string toupper $unit]]}]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Loads of one net
# ----------------------------------------------------------------------------

set pin_caps [dict create]

proc pin_cap {master pin} {
  set key "$master/$pin"
  if {![dict exists $::pin_caps $key]} {
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL" || [set port [$cell find_liberty_port $pin]] eq "NULL"} {
      puts "FAIL  no Liberty for $key"
      exit 1
    }
    dict set ::pin_caps $key [list [$port capacitance [sta::cmd_scene] max] [get_property $port is_register_clock]]
  }
  return [dict get $::pin_caps $key]
}

proc drives_macro {inst} {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Adds the net's loads and wire to the table of one tree, and returns the
# nets that the tree goes on into
proc add_net {tree net} {
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $::wire_caps $name]} {
    lappend ::unextracted $name
  } else {
    dict lappend ::loads $tree,wire [dict get $::wire_caps $name]
  }
  set further {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set kind macro
      set cap [lindex [pin_cap $master_name $pin] 0]
    } else {
      lassign [pin_cap $master_name $pin] cap register
      if {[string match ICG* $master_name] && $pin eq "CLK"} {
        set kind [expr {[drives_macro $inst] ? "sram_gate" : "gate"}]
        lappend ::gates $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set kind buffer
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      } elseif {$register} {
        set kind register
      } else {
        set kind other
      }
    }
    dict lappend ::loads $tree,$kind $cap
  }
  return $further
}

proc walk {tree nets} {
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $::visited $net]} {
      continue
    }
    dict set ::visited $net 1
    incr ::net_count($tree)
    lappend nets {*}[add_net $tree $net]
  }
}

# ----------------------------------------------------------------------------
# The clk tree, then every gated tree below its clock gates
# ----------------------------------------------------------------------------

set loads [dict create]
set visited [dict create]
set unextracted {}
set net_count(clk) 0
set net_count(gated) 0

set gates {}
walk clk [list [$port getNet]]

while {[llength $gates]} {
  set below {}
  foreach gate $gates {
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend below [$output getNet]
      }
    }
  }
  set gates {}
  walk gated $below
}

if {[llength $unextracted]} {
  puts "FAIL  [llength $unextracted] clock nets have no parasitics in $::env(LOAD_SPEF),\
    such as [join [lrange [lsort $unextracted] 0 2] {, }]"
  exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc load_sum {tree kind} {
  if {![dict exists $::loads $tree,$kind]} {
    return [list 0 0.0]
  }
  set caps [dict get $::loads $tree,$kind]
  return [list [llength $caps] [tcl::mathop::+ 0.0 {*}$caps]]
}

set rows {
  gate      "Clock gate clock pins"
  sram_gate "SRAM clock gate clock pins"
  register  "Register clock pins"
  macro     "Macro clock pins"
  buffer    "Tree buffer inputs"
  other     "Other pins"
  wire      "Extracted wire (nets)"
}
set totals(clk) 0.0
set totals(gated) 0.0

puts [format "%-30s  %14s  %14s" "Load" "$port_name tree" "Gated trees"]
puts [format "%-30s  %6s  %6s  %6s  %6s" "" "Count" "pF" "Count" "pF"]
foreach {kind label} $rows {
  set cells {}
  set seen 0
  foreach tree {clk gated} {
    lassign [load_sum $tree $kind] count cap
    if {$kind eq "wire"} {
      set count $net_count($tree)
    }
    set totals($tree) [expr {$totals($tree) + $cap}]
    lappend cells $count [expr {$cap * 1e12}]
    incr seen $count
  }
  if {$kind eq "other" && !$seen} {
    continue
  }
  puts [format "%-30s  %6d  %6.3f  %6d  %6.3f" $label {*}$cells]
}
puts [format "%-30s  %6s  %6.3f  %6s  %6.3f" "Total" "" [expr {$totals(clk) * 1e12}] "" [expr {$totals(gated) * 1e12}]]

# Each cycle charges and discharges the tree once
set hertz [expr {1.0 / ($period * 1e-9)}]
set watts [expr {$totals(clk) * $volts * $volts * $hertz}]
puts ""
puts [format "Switching power of the %s tree at %.2f V and %.2f MHz: %.3f mW (%.3f pF)" \
  $port_name $volts [expr {$hertz * 1e-6}] [expr {$watts * 1e3}] [expr {$totals(clk) * 1e12}]]
puts "The gated trees switch only in the cycles that their gates enable."
puts "LOAD PASS"
