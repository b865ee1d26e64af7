# ============================================================================
# stage_margins.tcl -- slack of every endpoint at one stage
# ============================================================================

source [file join [file dirname [file normalize [info script]]] rc_session.tcl]

# Hold is repaired from the clock tree on, and placement has ideal clocks,
# so placement is timed for setup alone.
set sides [expr {$rc_stage eq "place" ? {max} : {max min}}]

# Every endpoint's worst path in each group, as sign-off lists them
set out [open $::env(RC_OUT) w]
puts $out [join {side role slack endpoint startpoint group} \t]
foreach side $sides {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $out [join [list $side [$end check_role] [format %.2f [expr {[$end slack] * 1e12}]] \
                       [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
                       [$end path_group_name]] \t]
    incr count
  }
  puts "stage_margins: $rc_stage $rc_corner $side, $count endpoints"
}
close $out
puts "stage_margins: written to $::env(RC_OUT)"
