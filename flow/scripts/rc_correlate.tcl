# ============================================================================
# rc_correlate.tcl -- worst setup paths with their delays and nets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] rc_session.tcl]

set count $::env(RC_COUNT)
set setup_roles {setup {output setup} {latch setup}}

# Path ends to report
if {![info exists ::env(RC_PAIRS)] || $::env(RC_PAIRS) eq ""} {
  set found {}
  set seen {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$end pin]]
    if {[$end check_role] in $setup_roles && ![dict exists $seen $pin]} {
      dict set seen $pin 1
      lappend found $end
    }
  }
  set ends [lrange $found 0 [expr {$count - 1}]]
  set wanted [lmap end $ends { list [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] }]
} else {
  # The same endpoint and startpoint, each found again by name. A register
  # is taken as a whole, because its output pin is no startpoint.
  set ends {}
  set wanted {}
  set file [open $::env(RC_PAIRS)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] endpoint startpoint
    lappend wanted [list $endpoint $startpoint]
    set to [rc_pin $endpoint]
    set from [rc_pin $startpoint]
    if {$to eq "" || $from eq ""} {
      lappend ends missing
      continue
    }
    if {![$from is_top_level_port]} {
      set from [$from instance]
    }
    set paths [sta::find_timing_paths -path_delay max -from $from -to $to \
                 -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    lappend ends [expr {[llength $paths] ? [lindex $paths 0] : "nopath"}]
  }
  close $file
}

# One line a path, times in ps
set out [open $::env(RC_OUT) w]
puts $out [join {endpoint startpoint status slack arrival data_delay wire_delay stages nets} \t]
foreach end $ends pair $wanted {
  lassign $pair endpoint startpoint
  if {$end in {missing nopath}} {
    puts $out [join [list $endpoint $startpoint $end - - - - - -] \t]
    continue
  }
  set points [$end points]
  set first [lindex $points 0]
  set wire 0.0
  set nets {}
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if {$previous ne "" && [$pin instance] ne [[$previous pin] instance]} {
      set wire [expr {$wire + [$point arrival] - [$previous arrival]}]
      set load [expr {[$pin is_top_level_port] ? [$previous pin] : $pin}]
      lappend nets [get_full_name [$load net]]
    }
    set previous $point
  }
  set arrival [$end data_arrival_time]
  puts $out [join [list $endpoint $startpoint ok \
    [format %.2f [expr {[$end slack] * 1e12}]] \
    [format %.2f [expr {$arrival * 1e12}]] \
    [format %.2f [expr {($arrival - [$first arrival]) * 1e12}]] \
    [format %.2f [expr {$wire * 1e12}]] \
    [llength $nets] [join $nets " "]] \t]
}
close $out
puts "rc_correlate: [llength $ends] paths of $rc_stage written to $::env(RC_OUT)"
