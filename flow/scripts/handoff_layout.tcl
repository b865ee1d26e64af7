# ============================================================================
# handoff_layout.tcl -- LEF abstract, netlist and reserved M7 stripes
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. tech m7_reserve.tcl]

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Reserved M7 stripes
# ----------------------------------------------------------------------------

# The stripes are worked out again for the die and must be the routing
# blockages that the floorplan put in, so that the abstract opens exactly
# the tracks that the layout kept free.
set m7 [$tech findLayer M7]
set stripes [m7_reserved_stripes [$die xMin] [$die yMin] $die_x $die_y]
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set expected {}
foreach stripe $stripes {
  lassign $stripe x1 x2
  lappend expected [list [expr {round($x1 * $dbu)}] [$die yMin] [expr {round($x2 * $dbu)}] [$die yMax]]
}
if {[lsort $blockages] ne [lsort $expected]} {
  error "handoff: the M7 blockages of the layout are not the reserved stripes of this die"
}

set spacing [expr {double([$m7 getSpacing]) / $dbu}]
set out [open $::env(HANDOFF_STRIPES) w]
puts $out "# M7 tracks reserved for the chip, in um over the whole die height"
puts $out "spacing $spacing"
foreach stripe $stripes {
  puts $out "stripe [join $stripe { }]"
}
close $out
puts "handoff: [llength $stripes] reserved M7 stripes"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# M8 and M9 hold the supply straps alone, and every strap is a pin. The
# abstract then needs no obstruction on them.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni $pins} {
        error "handoff: $name has a strap on [lindex $shape 0] that is no pin: [lrange $shape 1 end]"
      }
    }
  }
  puts "handoff: $name has [llength $pins] pin shapes on M8 and M9"
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# Every layer in use is obstructed over the whole die. The M7 obstruction
# is then cut back to the gaps between the reserved stripes, one spacing
# short of each, so the chip can route on every reserved track. M8 and M9
# keep only their pins.
set raw $::env(HANDOFF_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

set gaps {}
set left 0.0
foreach stripe $stripes {
  lassign $stripe x1 x2
  lappend gaps [list $left [expr {$x1 - $spacing}]]
  set left [expr {$x2 + $spacing}]
}
lappend gaps [list $left $die_x]

set full [format "RECT  0 0 %g %g ;" $die_x $die_y]
set input [open $raw]
set output [open $::env(HANDOFF_LEF) w]
set in_obs 0
set layer ""
set replaced 0
while {[gets $input line] >= 0} {
  set text [string trim $line]
  if {$text eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $text eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
    if {$layer in {M8 M9}} {
      continue
    }
  } elseif {$in_obs && $layer in {M7 M8 M9}} {
    if {$text ne $full} {
      error "handoff: unexpected $layer obstruction in the abstract: $text"
    }
    if {$layer eq "M7"} {
      foreach gap $gaps {
        lassign $gap x1 x2
        if {$x2 > $x1} {
          puts $output [format "     RECT  %.3f 0 %.3f %g ;" $x1 $x2 $die_y]
        }
      }
      incr replaced
    }
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $raw
if {$replaced != 1} {
  error "handoff: the abstract held no whole-die M7 obstruction to cut back"
}
puts "handoff: abstract written to $::env(HANDOFF_LEF), M7 obstructed in [llength $gaps] gaps"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fillers, decaps and taps have no logic and stay out of the netlist
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_NETLIST)
puts "handoff: netlist written to $::env(HANDOFF_NETLIST) without [join [lsort [dict keys $physical]] {, }]"
