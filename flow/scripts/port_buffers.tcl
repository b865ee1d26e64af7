# ============================================================================
# port_buffers.tcl -- each port's own buffer, kept at its pin
# ============================================================================

# The repairs after placement may move a sink back onto a port's net beside
# its buffer, as they did to rst_n in run R7, which then met its reset OR
# with no buffer. They also leave a buffer wherever its loads pulled it, up
# to 35 fF of wire from its pin, which the block's timing views can't show.
# So once placement's own repair is done, every port's buffer is moved to
# its pin and kept from the later repairs. Where that repair left a single
# inverter as the port's only load, as on 30 inputs of layout R12 (up to
# 93 um from the pin on apb_pwdata[23], whose timing view then differed
# from the block by 3.3 ps at the slow corner), the inverter is the port's
# own cell and is kept at the pin in the same way.
# Clock ports are left to the tree builder.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Place a cell inside the core, as near a pin as the core allows
proc place_at_pin {inst bterm core} {
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set kept 0
set loose {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set first ""
  if {[llength $iterms] == 1} {
    set first [[lindex $iterms 0] getInst]
  }
  set master [expr {$first eq "" ? "" : [[$first getMaster] getName]}]
  if {[string match BUF* $master] || [string match INV* $master]} {
    place_at_pin $first $bterm $core
    $first setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept
  } elseif {[llength $iterms] > 0} {
    lappend loose [$bterm getName]
  }
}
puts "Port buffers: $kept buffers and inverters kept at their pins, [llength $loose] ports without a cell of their own"
if {[llength $loose] > 0} {
  puts "  [lrange $loose 0 9]"
}
