# ============================================================================
# handoff_ports.tcl -- port timing of the routed block at one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

handoff_constraints $::env(HANDOFF_SPEF)

# A view holds no clock uncertainty, so none is counted here
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# ----------------------------------------------------------------------------
# Worst path of each port, edge and side
# ----------------------------------------------------------------------------

# Paths from each input and to each output, by the edge at the port. Each
# record is one line of JSON around the timer's own path report.
set out [open $::env(HANDOFF_PORTS) w]
set count 0
foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
  set anchor [expr {$direction eq "input" ? "from" : "to"}]
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        with_output_to_variable text \
          [list report_checks -path_delay $side -${edge}_$anchor $port -format json]
        set text [string map {\n " "} $text]
        puts $out [format {{"port": "%s", "direction": "%s", "edge": "%s", "side": "%s", "report": %s}} \
                     $name $direction $edge $side $text]
        incr count
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Worst register paths of each clock
# ----------------------------------------------------------------------------

# They set the view's least period, which leaves the scan lockup latches'
# checks out. Port paths share the path groups, so they are set aside once
# the ports are done.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text [list report_checks -path_delay max -path_group $name \
                                  -group_path_count 20 -format json]
  set text [string map {\n " "} $text]
  puts $out [format {{"clock": "%s", "report": %s}} $name $text]
  incr count
}
close $out
puts "handoff: $count port and clock reports at $handoff_corner written to $::env(HANDOFF_PORTS)"
