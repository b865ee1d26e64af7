# ============================================================================
# stage_margins.tcl -- setup slack of listed endpoints at one stage
# ============================================================================

source [file join [file dirname [file normalize [info script]]] rc_session.tcl]

set endpoints [open $::env(RC_ENDPOINTS)]
set out [open $::env(RC_OUT) w]
puts $out [join {endpoint status slack startpoint group} \t]
while {[gets $endpoints name] >= 0} {
  set pin [rc_pin $name]
  if {$pin eq ""} {
    puts $out [join [list $name missing - - -] \t]
    continue
  }
  set ends [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $out [join [list $name untimed - - -] \t]
    continue
  }
  set end [lindex $ends 0]
  puts $out [join [list $name ok [format %.2f [expr {[$end slack] * 1e12}]] \
                     [get_full_name [get_property $end startpoint]] [$end path_group_name]] \t]
}
close $endpoints
close $out
puts "stage_margins: $rc_stage slacks written to $::env(RC_OUT)"
