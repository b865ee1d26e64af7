# ============================================================================
# macro_gates.tcl -- SRAM clock gates beside the macro clock pins
# ============================================================================

set block [ord::get_db_block]

# Instances placed so far, taps and end caps among them, by row bottom
proc placed_boxes {block} {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $boxes
}

proc span_is_free {boxes y x0 x1} {
  if {![dict exists $boxes $y]} {
    return 1
  }
  foreach span [dict get $boxes $y] {
    lassign $span left right
    if {$x0 < $right && $x1 > $left} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# One gate beside each macro clock pin
# ----------------------------------------------------------------------------

# The gate drives the pin alone, so its output wire stays a few microns
# long and the pin sees the gate's own transition. It takes the first free
# sites of the row piece that faces the pin, next to the end cap.
set boxes [placed_boxes $block]
set count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pin [$macro findITerm clk]
  set net [$pin getNet]
  set gate ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || [llength [$net getITerms]] != 2} {
    utl::error FLW 960 "Macro clock gates: [$macro getName] is not clocked by a gate of its own."
  }

  set macro_box [$macro getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set west [expr {$pin_x < [$macro_box xCenter]}]

  # Nearest free sites to the pin in each row piece within 20 rows of it.
  # Rows stop at the macro's halo, so no site overlaps the macro.
  set width [[$gate getMaster] getWidth]
  set target_x [expr {$west ? $pin_x - $width : $pin_x}]
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yCenter] - $pin_y) > 20 * [$row_box dy]} {
      continue
    }
    set site [$row getSpacing]
    set y [$row_box yMin]
    set first [expr {[$row_box xMin] + max(0, ($target_x - [$row_box xMin]) / $site) * $site}]
    set first [expr {min($first, [$row_box xMax] - $width)}]
    for {set step 0} {$step < 400} {incr step} {
      set x [expr {$first + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      if {[span_is_free $boxes $y $x [expr {$x + $width}]]} {
        set distance [expr {abs($x - $target_x) + abs([$row_box yCenter] - $pin_y)}]
        if {$distance < $best_distance} {
          set best [list $row $x $y]
          set best_distance $distance
        }
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "Macro clock gates: no free site beside the clock pin of [$macro getName]."
  }
  lassign $best row x y

  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  dict lappend boxes $y [list $x [expr {$x + $width}]]
  incr count
  puts [format "Macro clock gates: %s at (%.3f, %.3f), %.3f um from the pin of %s" [$gate getName] \
    [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] \
    [expr {$best_distance / double([$block getDefUnits])}] [$macro getName]]
}
puts "Macro clock gates: $count placed and fixed"
