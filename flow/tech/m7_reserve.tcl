# ============================================================================
# m7_reserve.tcl -- routing blockages keeping a third of M7 free
# ============================================================================

# Reserved stripes as {x1 x2} pairs in microns, one third of the die's M7
# tracks, spread evenly. Each stripe covers its tracks' wires exactly, so the
# neighbouring free tracks stay at legal spacing from it.
proc m7_reserved_stripes {llx lly urx ury {stripe_tracks 32}} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set layer [$tech findLayer M7]
  set dbu [$tech getDbUnitsPerMicron]
  set half [expr {[$layer getWidth] / 2}]

  # Tracks inside the die
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "m7_reserved_stripes: no M7 track grid, so make the tracks first"
  }
  set left [expr {round($llx * $dbu) + $half}]
  set right [expr {round($urx * $dbu) - $half}]
  set tracks {}
  foreach x [$grid getGridX] {
    if {$x >= $left && $x <= $right} {
      lappend tracks $x
    }
  }
  set total [llength $tracks]
  set reserve [expr {($total + 2) / 3}]
  set count [expr {($reserve + $stripe_tracks - 1) / $stripe_tracks}]

  # Stripes centred on equal shares of the die, the last one narrower
  set stripes {}
  for {set index 0} {$index < $count} {incr index} {
    set width [expr {min($stripe_tracks, $reserve - $index * $stripe_tracks)}]
    set centre [expr {int(($index + 0.5) * $total / $count)}]
    set first [expr {max(0, min($total - $width, $centre - $width / 2))}]
    set last [expr {$first + $width - 1}]
    set x1 [expr {double([lindex $tracks $first] - $half) / $dbu}]
    set x2 [expr {double([lindex $tracks $last] + $half) / $dbu}]
    lappend stripes [list $x1 $x2]
  }
  return $stripes
}

# Routing blockages on the reserved stripes over the whole die height
proc reserve_m7_tracks {llx lly urx ury {stripe_tracks 32}} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set layer [$tech findLayer M7]
  set dbu [$tech getDbUnitsPerMicron]

  set stripes [m7_reserved_stripes $llx $lly $urx $ury $stripe_tracks]
  foreach stripe $stripes {
    lassign $stripe x1 x2
    odb::dbObstruction_create $block $layer \
      [expr {round($x1 * $dbu)}] [expr {round($lly * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($ury * $dbu)}]
  }

  # Count what the blockages cover
  set total 0
  set blocked 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < round($llx * $dbu) || $x > round($urx * $dbu)} {
      continue
    }
    incr total
    foreach stripe $stripes {
      if {$x >= round([lindex $stripe 0] * $dbu) && $x <= round([lindex $stripe 1] * $dbu)} {
        incr blocked
        break
      }
    }
  }
  puts [format "M7 reserve: %d of %d tracks blocked in %d stripes" $blocked $total [llength $stripes]]
  return $stripes
}
