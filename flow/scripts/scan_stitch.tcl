# ============================================================================
# scan_stitch.tcl -- scan chains stitched by location
# ============================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count $::env(SCAN_CHAINS)

# Port feeding a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Register driving a net through buffers and inverters, if any
proc driving_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $cell]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Hilbert curve index of a point on a 2^order grid
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set side [expr {$size >> 1}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    set index [expr {$index + $side * $side * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# ----------------------------------------------------------------------------
# Scan flops by clock and location
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set order 10
set cell_size [expr {$span / double(1 << $order)}]

set flops {}
set unscanned {}
set domains [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $cell]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict set domains $inst $root
  if {![string match SDF* $cell]} {
    lappend unscanned "[$inst getName] $cell"
    continue
  }
  if {$root ni {clk pclk}} {
    utl::error FLW 940 "Scan: [$inst getName] is clocked from '$root', not from clk or pclk."
  }
  set box [$inst getBBox]
  set x [expr {min((1 << $order) - 1, int(([$box xCenter] - [$core xMin]) / $cell_size))}]
  set y [expr {min((1 << $order) - 1, int(([$box yCenter] - [$core yMin]) / $cell_size))}]
  lappend flops [list [hilbert_index $order $x $y] $inst $x $y]
}

# Flops behind one clock gate keep together on the curve, at the place of
# their centroid. Chain neighbours then mostly share a clock branch, and
# their shift paths need less hold padding after the tree.
set sums [dict create]
foreach entry $flops {
  lassign $entry index inst x y
  set net [[$inst findITerm CLK] getNet]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set name [$net getName]
  set sum {0 0 0}
  if {[dict exists $sums $name]} {
    set sum [dict get $sums $name]
  }
  lassign $sum sum_x sum_y count
  dict set sums $name [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
}

set keyed {}
foreach entry $flops {
  lassign $entry index inst
  set name [[[$inst findITerm CLK] getNet] getName]
  set key $index
  if {[dict exists $sums $name]} {
    lassign [dict get $sums $name] sum_x sum_y count
    set key [hilbert_index $order [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  lappend keyed [list $key $name $index $inst]
}

set flops {}
set position 0
foreach entry [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend flops [list $position [lindex $entry 3]]
  incr position
}
puts "Scan: [dict size $sums] clock-gate groups kept together"

# First stages of synchronizers: the meta flop of a synchronizer wrapper, or
# any flop fed straight from a register of the other clock. Ending a chain on
# one puts a crossing on a scan output.
set first_stages {}
foreach entry $flops {
  set inst [lindex $entry 1]
  set source [driving_register [[$inst findITerm D] getNet]]
  if {[regexp {sync[^./]*[./]meta} [$inst getName]]
      || ($source ne "" && [dict get $domains $source] ne [dict get $domains $inst])} {
    lappend first_stages $inst
  }
}

# ----------------------------------------------------------------------------
# Chains: consecutive pieces of the curve, pclk flops ahead of clk flops
# ----------------------------------------------------------------------------

set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  # In each clock's part, falling-edge flops go ahead of rising-edge ones,
  # so that no value passes two flops in one shift cycle.
  set members {}
  foreach entry [lrange $flops $start [expr {$start + $length - 1}]] {
    set inst [lindex $entry 1]
    set rank [expr {[dict get $domains $inst] eq "pclk" ? 0 : 2}]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr rank
    }
    lappend members [list $rank [llength $members] $inst]
  }
  set ordered {}
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
    lappend ordered [lindex $member 2]
  }
  set last [expr {[llength $ordered] - 1}]
  set tail [lindex $ordered $last]
  if {[lsearch -exact $first_stages $tail] >= 0} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      set other [lindex $ordered $index]
      if {[lsearch -exact $first_stages $other] < 0
          && [dict get $domains $other] eq [dict get $domains $tail]} {
        set ordered [lreplace $ordered $index $index $tail]
        set ordered [lreplace $ordered $last $last $other]
        break
      }
    }
  }
  lappend chains $ordered
  incr start $length
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_mode [[$block findBTerm scan_mode] getNet]
set flavour [regsub {^SDF[HL]x\d} [[[lindex $chains 0 0] getMaster] getName] ""]
set latch_master [$db findMaster DLLx1$flavour]
set gate_master [$db findMaster AND2x2$flavour]
set buffer_master [$db findMaster BUFx4$flavour]

set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record "# chain position instance clock kind"
puts $record "# Each scan flop drives its next stage from QN, so a chain inverts once per flop."
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous ""

  # The port feeds its chain through a buffer of its own, as every output
  # does below, so that no port meets logic directly. The repairs would
  # take out a buffer beside its port, so it is kept from them.
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_net [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
  [$in_buffer findITerm Y] connect $previous_net
  set box [[lindex $members 0] getBBox]
  $in_buffer setLocation [$box xMin] [$box yMin]
  $in_buffer setPlacementStatus PLACED
  $in_buffer setDoNotTouch 1
  set position 0
  foreach inst $members {
    set domain [dict get $domains $inst]
    if {$previous ne "" && [dict get $domains $previous] ne $domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
      set box [$previous getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      puts $record "$chain $position scan_lockup_$chain [dict get $domains $previous] lockup"
      incr position
      incr latches
    }
    [$inst findITerm SI] connect $previous_net
    set name [string map {\\ {}} [$inst getName]]
    set kind [expr {[lsearch -exact $first_stages $inst] >= 0 ? "flop synchronizer" : "flop"}]
    puts $record "$chain $position $name $domain $kind"
    set previous_net [net_of [$inst findITerm QN] "scan_chain_${chain}_$position"]
    set previous $inst
    incr position
  }

  # The output is held at 0 outside scan mode
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode
  set box [$previous getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED

  # A buffer of its own drives the port, because sign-off wants one between
  # logic and every port that switches.
  set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $gate_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
foreach entry $unscanned {
  puts $record "- - [lindex $entry 0] - unscanned [lindex $entry 1]"
}
close $record

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "Scan: $total flops in $chain_count chains of [lsort -unique -integer $lengths], $latches lockup latches, [llength $unscanned] flops without a scan twin"
foreach entry $unscanned {
  puts "  not scanned: $entry"
}

# New cells on the supply nets
global_connect
