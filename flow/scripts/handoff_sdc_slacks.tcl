# ============================================================================
# handoff_sdc_slacks.tcl -- port slacks of the routed block under one SDC
# ============================================================================

source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

# The clocks are left as the SDC sets them, so a hand-off SDC that does not
# propagate them is timed on ideal clocks and fails. The sign-off SDC's own
# Tcl propagates them once the tree is marked as built.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set out [open $::env(HANDOFF_SLACKS) w]
puts $out [format {{"corner": "%s", "sdc": "%s", "spef": "%s"}} $handoff_corner \
             [file normalize $::env(HANDOFF_SDC)] [file normalize $::env(HANDOFF_SPEF)]]

proc slack_value {port property} {
  set value [get_property $port $property]
  if {$value eq "INF"} {
    return null
  }
  if {![string is double -strict $value]} {
    error "handoff: $property of [get_full_name $port] read as '$value'"
  }
  return [format %.4f $value]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Worst slack of the paths that start or end at each port, by side and by
# the edge at the port. A port that no path reaches reads null. The supply
# ports are left out.
set count 0
foreach port [get_ports -filter "direction != power && direction != ground" *] {
  set figures {}
  foreach side {max min} {
    foreach edge {rise fall} {
      lappend figures [format {"%s_%s": %s} $side $edge [slack_value $port slack_${side}_$edge]]
    }
  }
  puts $out [format {{"port": "%s", "direction": "%s", %s}} [get_full_name $port] \
               [get_property $port direction] [join $figures {, }]]
  incr count
}

# ----------------------------------------------------------------------------
# Clock pairs
# ----------------------------------------------------------------------------

# Worst path from each clock to each, registers included, so that an
# exception between clocks counts even where it touches no port
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set figures {}
    foreach side {max min} {
      with_output_to_variable text [list report_checks -path_delay $side -from $from -to $to -digits 4]
      set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] { set slack }]
      if {[llength $slacks]} {
        set value [format %.4f [tcl::mathfunc::min {*}$slacks]]
      } elseif {[string match "*No paths found*" $text]} {
        set value null
      } else {
        error "handoff: no slack read from $side paths from [get_name $from] to [get_name $to]"
      }
      lappend figures [format {"%s": %s} $side $value]
    }
    puts $out [format {{"from": "%s", "to": "%s", %s}} [get_name $from] [get_name $to] [join $figures {, }]]
  }
}
close $out
puts "handoff: slacks of $count ports at $handoff_corner under [file tail $::env(HANDOFF_SDC)] written to $::env(HANDOFF_SLACKS)"
