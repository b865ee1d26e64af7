# ============================================================================
# handoff_sdc.tcl -- port budgets of one mode measured on the routed block
# ============================================================================

source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

handoff_constraints $::env(HANDOFF_SPEF)

# The numbers are written in ps
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
  error "handoff: the session's time unit is not 1 ps"
}

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

# Every port delay, with its clock and reference register, as read
write_sdc $::env(HANDOFF_SDC_EFFECTIVE)

set input [open $::env(HANDOFF_SDC_EFFECTIVE)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $input]]]
close $input

set out [open $::env(HANDOFF_SDC_TIMING) w]
puts $out [format {{"corner": "%s", "spef": "%s"}} $handoff_corner [file normalize $::env(HANDOFF_SPEF)]]
foreach direction {input output} {
  set names [lmap port [get_ports -filter "direction == $direction" *] { format {"%s"} [get_full_name $port] }]
  puts $out [format {{"direction": "%s", "ports": [%s]}} $direction [join $names {, }]]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The mean is the one that the sign-off constraints count from. Each
# reference register's early and late arrival of the rising edge is read
# at the pin.
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out [format {{"clock": "%s", "mean": %.4f}} $name [mean_clock_arrival $name]]
}

foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> pin
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+) } $line -> clock early late]} {
      puts $out [format {{"reference": "%s", "clock": "%s", "early": %s, "late": %s}} $pin $clock $early $late]
      incr found
    }
  }
  if {$found != 1} {
    error "handoff: $found rising clock arrivals read at $pin, one expected"
  }

  # A path that starts at the register shows its clock path
  with_output_to_variable text [list report_checks -path_delay max -from [get_pins $pin] -format json]
  puts $out [format {{"start": "%s", "report": %s}} $pin [string map {\n " "} $text]]
}

# ----------------------------------------------------------------------------
# Output paths
# ----------------------------------------------------------------------------

# Each output's worst path on each side, for the clock pessimism credit
# that its register shares with the reference register
set count 0
foreach port [all_outputs] {
  foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -to $port -format json]
    puts $out [format {{"port": "%s", "side": "%s", "report": %s}} \
                 [get_full_name $port] $side [string map {\n " "} $text]]
    incr count
  }
}
close $out
puts "handoff: [llength $references] reference registers and $count output paths at $handoff_corner written to $::env(HANDOFF_SDC_TIMING)"
