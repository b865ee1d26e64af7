# ============================================================================
# pdn.tcl -- power grid from the rails to M8 and M9 pins
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. tech m7_reserve.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_w [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_h [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap pitch from the drop budget
# ----------------------------------------------------------------------------

# The block's power (PDN_POWER_MW, TT) is spread evenly over the core. Each
# layer's straps collect the current of their own pitch and carry it to the
# straps above, so a strap of sheet resistance rho, width w and pitch p, fed
# at the pitch P of the layer above, drops J * p * rho / w * P^2 / 8 at
# its middle. Where the last feed stands e from the core's edge, the strap
# is fed from one side there and drops J * p * rho / w * e^2 / 2, which the
# offsets below keep under the mid-span figure except at the M7 straps,
# whose places the reserved stripes fix. Each via passes the current of one
# crossing, J * p * P. The M9 straps are the block's pins and count as the
# sources. The sum must stay within 60% of the 2% budget, because the macros
# and the datapath draw more than the average.
set supply 0.70
set budget [expr {0.6 * 0.02 * $supply}]
set current_density [expr {$::env(PDN_POWER_MW) * 1e-3 / $supply / ($core_w * $core_h)}]

# Sheet resistance (ohm per square) is the platform's layer RC times the
# least width; M8 and M9 have none there and are taken as M7. Via values are
# ohms per cut, with the fewest cuts that the strap widths allow.
array set sheet {M1 1.268 M2 0.832 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set rail_ohm_per_um [expr {1.0 / (0.018 / $sheet(M1) + 0.018 / $sheet(M2))}]
set stack_ohm [expr {17.2 + 17.2 + 11.8}]
set via_ohm(M5) [expr {11.8 / 2}]
set via_ohm(M6) [expr {8.2 / 4}]
set via_ohm(M7) [expr {8.2 / 8}]
set via_ohm(M8) [expr {6.3 / 16}]

set row_pitch 0.54
set width(M5) 0.12
set width(M6) 0.288
set width(M7) 0.544
set width(M8) 1.6
set width(M9) 1.6
set pitch(M5) 5.4

proc grid_drop {pitches m7_overhang} {
  upvar current_density J sheet sheet width width rail_ohm_per_um rail row_pitch row
  upvar stack_ohm stack via_ohm via
  array set p $pitches
  set drops [list rails [expr {$J * $row * $rail * $p(M5) * $p(M5) / 8}]]
  lappend drops stack [expr {$J * $row * $p(M5) * $stack}]
  foreach {layer above} {M5 M6 M6 M7 M7 M8 M8 M9} {
    set span [expr {$p($above) * $p($above) / 8}]
    if {$above eq "M7"} {
      set span [expr {max($span, $m7_overhang * $m7_overhang / 2)}]
    }
    lappend drops $layer [expr {$J * $p($layer) * $sheet($layer) / $width($layer) * $span}]
    lappend drops V$layer [expr {$J * $p($layer) * $p($above) * $via($layer)}]
  }
  return $drops
}

# Offset that leaves the same margin at both edges of the core, for a pair
# of straps of the given width and spacing
proc centred_offset {length pitch pair_width} {
  return [expr {fmod($length - $pair_width, $pitch) / 2}]
}

proc sum_of {drops} {
  set total 0.0
  foreach {name value} $drops {
    set total [expr {$total + $value}]
  }
  return $total
}

# M7 straps stand in the gaps between the reserved stripes, one supply pair
# in every few gaps. M7 tracks are the scarcest, then M6 tracks, which the
# 512-bit buses use, while M8 and M9 carry nothing else, so the first choice
# in that order that meets the budget is taken.
set stripes [m7_reserved_stripes $die_x0 $die_y0 $die_x1 $die_y1]
set gaps {}
foreach left [lrange $stripes 0 end-1] right [lrange $stripes 1 end] {
  lappend gaps [list [expr {([lindex $left 1] + [lindex $right 0]) / 2}] \
    [expr {[lindex $right 0] - [lindex $left 1]}]]
}
set period [expr {([lindex $gaps end 0] - [lindex $gaps 0 0]) / ([llength $gaps] - 1)}]
set core_x1 [expr {$core_x0 + $core_w}]

# First gap of the M7 straps, for the least margin at the worse edge
proc m7_start {gaps gaps_per_strap core_x0 core_x1} {
  set best {}
  for {set start 0} {$start < $gaps_per_strap} {incr start} {
    set last [expr {$start + $gaps_per_strap * (([llength $gaps] - 1 - $start) / $gaps_per_strap)}]
    set overhang [expr {max([lindex $gaps $start 0] - $core_x0, $core_x1 - [lindex $gaps $last 0])}]
    if {$best eq "" || $overhang < [lindex $best 1]} {
      set best [list $start $overhang]
    }
  }
  return $best
}

set candidates {}
foreach gaps_per_strap {4 3 2 1} {
  foreach m6_pitch {10.8 5.4} {
    foreach mesh {43.2 32.4 21.6 16.2 10.8} {
      lappend candidates [list $gaps_per_strap $m6_pitch $mesh]
    }
  }
}
set chosen {}
foreach candidate $candidates {
  lassign $candidate gaps_per_strap pitch(M6) pitch(M8)
  lassign [m7_start $gaps $gaps_per_strap $core_x0 $core_x1] m7_first m7_overhang
  set pitch(M7) [expr {$gaps_per_strap * $period}]
  set pitch(M9) $pitch(M8)
  set drops [grid_drop [array get pitch] $m7_overhang]
  if {[sum_of $drops] <= $budget} {
    set chosen $gaps_per_strap
    break
  }
}
if {$chosen eq ""} {
  utl::error FLW 930 "Power grid: no strap pitch keeps the drop within [format %.1f [expr {$budget * 1e3}]] mV."
}
puts [format "Power grid: %.0f mW over %.0f um2, %.2f uA/um2, M7 straps from gap %d, %.1f um from the far edge" \
  $::env(PDN_POWER_MW) [expr {$core_w * $core_h}] [expr {$current_density * 1e6}] $m7_first $m7_overhang]
foreach layer {M5 M6 M7 M8 M9} {
  puts [format "  %-3s width %6.3f pitch %6.2f" $layer $width($layer) $pitch($layer)]
}
foreach {name value} $drops {
  puts [format "  drop %-6s %5.2f mV" $name [expr {$value * 1e3}]]
}
puts [format "  total  %5.2f mV of %.2f mV" [expr {[sum_of $drops] * 1e3}] [expr {$budget * 1e3}]]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $width(M5) -spacing 0.072 -pitch $pitch(M5) \
  -offset [centred_offset $core_w $pitch(M5) [expr {2 * $width(M5) + 0.072}]]
add_pdn_stripe -grid core -layer M6 -width $width(M6) -spacing 0.096 -pitch $pitch(M6) \
  -offset [centred_offset $core_h $pitch(M6) [expr {2 * $width(M6) + 0.096}]]

# Each pair straddles the centre of its gap
set m7_spacing 0.576
set m7_offset [expr {[lindex $gaps $m7_first 0] - $core_x0 - $width(M7) - $m7_spacing / 2}]
add_pdn_stripe -grid core -layer M7 -width $width(M7) -spacing $m7_spacing \
  -pitch $pitch(M7) -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $width(M8) -spacing 1.6 -pitch $pitch(M8) \
  -offset [centred_offset $core_h $pitch(M8) [expr {3 * $width(M8)}]]
add_pdn_stripe -grid core -layer M9 -width $width(M9) -spacing 1.6 -pitch $pitch(M9) \
  -offset [centred_offset $core_w $pitch(M9) [expr {3 * $width(M9)}]]

# Via cut pitches follow the kit's spacing rules, which the default arrays
# break on V6 and on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid: the core's M5 straps meet the macros' M4 supply pins
# ----------------------------------------------------------------------------

set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}
