# ============================================================================
# port_buffers.tcl -- keep each port's own buffer through the repairs
# ============================================================================

# The repairs after placement may move a sink back onto a port's net beside
# its buffer, as they did to rst_n in run R7, which then met its reset OR
# with no buffer. The net between each port and its buffer is kept from
# them. Clock ports are left to the tree builder.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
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
    set first [[[lindex $iterms 0] getInst] getMaster]
  }
  if {$first ne "" && [string match BUF* [$first getName]]} {
    $net setDoNotTouch 1
    incr kept
  } elseif {[llength $iterms] > 0} {
    lappend loose [$bterm getName]
  }
}
puts "Port buffers: $kept port nets kept, [llength $loose] ports without a buffer of their own"
if {[llength $loose] > 0} {
  puts "  [lrange $loose 0 9]"
}
