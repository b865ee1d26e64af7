# ============================================================================
# tapcell.tcl -- well taps and end caps in the cut rows
# ============================================================================

# Sign-off holds every cell to 30 um from a tap along both wells. Taps at
# this distance stand 50 um apart in each row and alternate between rows,
# and the end caps (the same cell) close every row piece beside a macro.
set tap_distance 25

tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Row pieces that no tap reaches
set block [ord::get_db_block]
set taps [dict create]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
    incr count
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set reached 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    incr bare
  }
}
if {$bare > 0} {
  utl::error FLW 920 "Tap cells: $bare row pieces have no tap."
}
puts "Tap cells: $count in [llength [$block getRows]] row pieces, each with a tap"

# SRAM clock gates, once the taps hold their sites
source [file join [file dirname [file normalize [info script]]] macro_gates.tcl]
