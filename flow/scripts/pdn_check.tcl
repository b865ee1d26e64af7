# ============================================================================
# pdn_check.tcl -- power grid kept out of the reserved M7 tracks
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. tech m7_reserve.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set stripes [m7_reserved_stripes \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set intruders 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set touches [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set touches [expr {[$shape getTechLayer] eq $m7}]
      }
      if {!$touches} {
        continue
      }
      set x0 [expr {[$shape xMin] / double($dbu)}]
      set x1 [expr {[$shape xMax] / double($dbu)}]
      foreach stripe $stripes {
        if {$x0 < [lindex $stripe 1] && [lindex $stripe 0] < $x1} {
          incr intruders
        }
      }
    }
  }
}
if {$intruders > 0} {
  utl::error FLW 931 "Power grid: $intruders M7 shapes or vias lie in reserved tracks."
}
puts "Power grid: no M7 shape or via in the [llength $stripes] reserved stripes"
