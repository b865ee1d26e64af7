# ============================================================================
# eco_dma_check.tcl -- DMA return check added to the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LAYER_RC)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set results $::env(ECO_RESULTS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set route_threads $::env(ECO_ROUTE_THREADS)
set other_threads $::env(ECO_THREADS)
set_thread_count $other_threads
file mkdir $results

proc eco_note {text} {
  puts "ECO: $text"
}

# The database escapes brackets in names, the ECO list and chain file don't
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} [plain $name]]
}

proc key {object} {
  return [plain [$object getName]]
}

# Port nets keep their brackets bare
proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet [plain $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [plain $name]]
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

proc extracted_timing {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc timing_summary {tag} {
  eco_note "$tag, worst setup [format %.2f [sta::worst_slack -max]] ps, worst hold [format %.2f [sta::worst_slack -min]] ps"
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
      eco_note "$tag, $corner corner, worst $check $slack ps"
    }
  }
  report_checks -path_delay min -group_path_count 3 -format end
}

extracted_timing $results/eco_before.spef
set_propagated_clock [all_clocks]
timing_summary "before"

# Setup is repaired to the stage margin, and where the released layout had
# more, to its own worst slack, so that the new loads on released nets cost
# none of it.
set setup_target [expr {max($setup_margin, floor([sta::worst_slack -max] * 10) / 10.0)}]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every start cell is fixed, so that no legalization or repair can move it.
# Its status and dont_touch flag come back at the end.
set start_cells [dict create]
set start_count 0
foreach inst [$block getInsts] {
  set name [key $inst]
  dict set start_cells $name [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
                                [[$inst getMaster] getName] [$inst isDoNotTouch]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  incr start_count
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return "[$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set start_wires [dict create]
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [key $net] 1
  if {[$net isSpecial]} {
    continue
  }
  dict set start_wires [key $net] [wire_signature $net]
}
eco_note "start: $start_count cells, [dict size $start_nets] nets"

# ----------------------------------------------------------------------------
# ECO list
# ----------------------------------------------------------------------------

set list_cells {}
set list_pins {}
set list_nets [dict create]
set list_clocks [dict create]
set file [open $::env(ECO_LIST)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    cell {
      if {[llength $fields] != 4 || [lindex $fields 3] ni {new changed}} {
        error "ECO list line $line_number: $line"
      }
      lappend list_cells [lrange $fields 1 3]
    }
    pin {
      if {[llength $fields] != 4} {
        error "ECO list line $line_number: $line"
      }
      lappend list_pins [lrange $fields 1 3]
    }
    net {
      set kind [lindex $fields 2]
      set counts {new 3 existing 4 register 5 port 4 macro 5 const 4}
      if {![dict exists $counts $kind] || [llength $fields] != [dict get $counts $kind]} {
        error "ECO list line $line_number: $line"
      }
      dict set list_nets [lindex $fields 1] [lrange $fields 2 end]
    }
    clock {
      set kind [lindex $fields 2]
      if {$kind eq "ungated"} {
        set siblings [lrange $fields 4 end]
      } elseif {$kind eq "gated"} {
        set siblings [lrange $fields 3 end]
      } else {
        error "ECO list line $line_number: $line"
      }
      if {[llength $siblings] == 0} {
        error "ECO list line $line_number: no sibling register"
      }
      dict set list_clocks [lindex $fields 1] [list $kind $siblings]
    }
    default {
      error "ECO list line $line_number: $line"
    }
  }
}
close $file
eco_note "list: [llength $list_cells] cells, [llength $list_pins] pins, [dict size $list_nets] nets, [dict size $list_clocks] clocks"

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

# Layers and adjustments as in the flow's global route
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M6 $::env(GRT_M6_ADJUSTMENT)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Nets whose pins change lose their wires before the router runs
set touched [dict create]
set ever_touched [dict create]
set connected_cells [dict create]
set removed {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [key $net] 1
    dict set ::ever_touched [key $net] 1
  }
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  dict set ::connected_cells [key [$iterm getInst]] 1
  return $old
}

proc new_net {name} {
  if {[find_net $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $::block [escaped $name]]
}

proc new_cell {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[find_inst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  lappend ::new_cells $inst
  return $inst
}

proc start_inst {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL" || ![dict exists $::start_cells [plain $name]]} {
    error "no cell $name in the start database"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [key $inst]"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "$::prefix[key $inst]_$pin"]
    eco_connect $iterm $net
  }
  return $net
}

# An input port reaches logic through its own buffer at the pin, as every
# port of the block does. A port with none gets one, placed at its pin and
# kept from the repairs.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    error "no input port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    set buffer [new_cell $::env(ECO_PORT_BUFFER) "${::prefix}input_$port"]
    eco_connect [$buffer findITerm A] $net
    set out [new_net "${::prefix}input_${port}_y"]
    eco_connect [$buffer findITerm Y] $out
    dict set ::pin_cells [key $buffer] $bterm
    eco_note "port $port: new buffer [key $buffer]"
    return $out
  }
  if {[llength $loads] > 1} {
    error "port $port drives [llength $loads] cells, not one buffer"
  }
  set cell [[lindex $loads 0] getInst]
  set master [[$cell getMaster] getName]
  if {[string match BUF* $master]} {
    return [output_net $cell Y]
  }
  if {[string match INV* $master]} {
    set inverter [new_cell INVx1[regsub {^INVx\w+?(_ASAP7)} $master {\1}] "${::prefix}input_${port}_inv"]
    eco_connect [$inverter findITerm A] [output_net $cell Y]
    set out [new_net "${::prefix}input_${port}_inv_y"]
    eco_connect [$inverter findITerm Y] $out
    return $out
  }
  error "port $port drives $master, not a buffer"
}

# Cells that only fed a moved pin drive nothing now, and go, back through
# their inputs. Registers, macros, clock cells and port cells stay.
proc sweep {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    return
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(S?DFF|DHL|DLL|ICG|CKINV|SDF)} [$master getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $other ne $net} {
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          return
        }
      }
    }
    if {[$iterm isInputSignal]} {
      if {[llength [$other getBTerms]] > 0} {
        return
      }
      lappend inputs $other
    }
  }
  lappend ::removed "[key $driver] [$master getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach other $inputs {
    touch $other
    sweep $other
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set new_cells {}
set pin_cells [dict create]
set cell_of [dict create]
set registers {}
set changed {}
foreach entry $list_cells {
  lassign $entry name master status
  if {$status eq "changed"} {
    dict set cell_of $name [start_inst $name]
    lappend changed $name
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
    # Registers become scan flops as in the flow, under their own names,
    # since sign-off pairs registers by name.
    set inst [new_cell SDF${edge}x${drive}${flavour} $name]
    lappend registers $inst
  } else {
    set inst [new_cell $master "$prefix$name"]
  }
  dict set cell_of $name $inst
}

# Nets by key
set net_of [dict create]
set ties 0
proc key_net {key} {
  if {[dict exists $::net_of $key]} {
    return [dict get $::net_of $key]
  }
  if {![dict exists $::list_nets $key]} {
    error "ECO list: net $key is not defined"
  }
  set spec [dict get $::list_nets $key]
  switch -- [lindex $spec 0] {
    new      { set net [new_net "$::prefix$key"] }
    existing {
      set net [find_net [lindex $spec 1]]
      if {$net eq "NULL" || ![dict exists $::start_nets [key $net]]} {
        error "ECO list: net $key reuses [lindex $spec 1], which is not in the start database"
      }
    }
    register { set net [output_net [start_inst [lindex $spec 1]] [lindex $spec 2]] }
    macro    { set net [output_net [start_inst [lindex $spec 1]] [lindex $spec 2]] }
    port     { set net [port_net [lindex $spec 1]] }
    const    { return "const [lindex $spec 1]" }
  }
  dict set ::net_of $key $net
  return $net
}

# Pins
set old_nets {}
foreach entry $list_pins {
  lassign $entry name pin key
  if {![dict exists $cell_of $name]} {
    error "ECO list: pin of unknown cell $name"
  }
  set inst [dict get $cell_of $name]
  if {$pin eq "CLK" && [dict exists $list_clocks $name]} {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO list: no pin $pin on $name ([[$inst getMaster] getName])"
  }
  set net [key_net $key]
  if {[lindex $net 0] eq "const"} {
    # Each constant pin gets a tie cell of its own beside it
    set level [lindex $net 1]
    set tie [new_cell [expr {$level ? $::env(ECO_TIE_HIGH) : $::env(ECO_TIE_LOW)}] "${prefix}tie_$ties"]
    set net [new_net "${prefix}tie_${ties}_y"]
    eco_connect [$tie findITerm [expr {$level ? "H" : "L"}]] $net
    incr ties
  }
  set old [eco_connect $iterm $net]
  if {$name in $changed} {
    lappend old_nets $old
    eco_note "changed: $name/$pin moves from [expr {$old eq "NULL" ? "nothing" : [key $old]}] to [key $net]"
  }
}

foreach net $old_nets {
  sweep $net
}
eco_note "[llength $removed] cells removed from the old cones"
foreach entry $removed {
  eco_note "  removed $entry"
}

# Every new pin must be driven
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"
        && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      error "[key $inst]/[$mterm getName] is left open"
    }
  }
}
eco_note "[llength $new_cells] cells added, [llength $registers] of them scan registers"

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------

# Each new cell aims at the mean of the pins it connects to: the driver of
# each input net and the loads of each output net. New cells among those
# count at their own aim, which settles in a few rounds.
set estimate [dict create]
set extra_points [dict create]

proc cell_point {inst} {
  if {[dict exists $::estimate [key $inst]]} {
    return [dict get $::estimate [key $inst]]
  }
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc pin_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend points [cell_point [$other getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [bterm_point $bterm]
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend points [cell_point [$other getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [bterm_point $bterm]
      }
    }
  }
  if {[dict exists $::extra_points [key $inst]]} {
    lappend points {*}[dict get $::extra_points [key $inst]]
  }
  return $points
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points]
  return [list [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}]]
}

set core [$block getCoreArea]
foreach inst $new_cells {
  dict set estimate [key $inst] [list [$core xCenter] [$core yCenter]]
}
foreach name [dict keys $pin_cells] {
  dict set extra_points $name [list [bterm_point [dict get $pin_cells $name]]]
}

proc settle {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::new_cells {
      if {[dict exists $::pin_cells [key $inst]]} {
        dict set ::estimate [key $inst] [bterm_point [dict get $::pin_cells [key $inst]]]
        continue
      }
      set points [pin_points $inst]
      if {[llength $points] > 0} {
        dict set ::estimate [key $inst] [mean_point $points]
      }
    }
  }
}
settle 20

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# A new register joins the leaf clock net of the nearest listed sibling,
# which also pulls it towards that leaf.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

foreach name [dict keys $list_clocks] {
  lassign [dict get $list_clocks $name] kind siblings
  set inst [dict get $cell_of $name]
  set aim [cell_point $inst]
  set best ""
  foreach sibling $siblings {
    set other [start_inst $sibling]
    set gap [distance $aim [cell_point $other]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other]
    }
  }
  set sibling [lindex $best 1]
  set net [[$sibling findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "sibling [key $sibling] has no clock"
  }
  eco_connect [$inst findITerm CLK] $net
  dict lappend extra_points $name [cell_point $sibling]
  eco_note "clock: $name joins [key $net] ($kind) of [key $sibling], [format %.1f [expr {[lindex $best 0] / 1000.0}]] um from its aim"
}
foreach inst $registers {
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    error "register [key $inst] has no clock line in the ECO list"
  }
}
settle 20

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Rows by height, the cells that stand in them and the fillers, which give
# way to new cells only where one lands.
proc index_rows {skip} {
  set ::rows [dict create]
  set ::occupied [dict create]
  set ::fillers [dict create]
  foreach row [$::block getRows] {
    lassign [$row getOrigin] x y
    set width [[$row getSite] getWidth]
    dict lappend ::rows $y [list $x [expr {$x + [$row getSiteCount] * $width}] [$row getOrient] $width]
  }
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced] || [dict exists $skip [key $inst]]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isFiller]} {
      dict lappend ::fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } elseif {![[$inst getMaster] isBlock]} {
      dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach y [dict keys $::occupied] {
    dict set ::occupied $y [lsort -integer -index 0 [dict get $::occupied $y]]
  }
  set ::row_ys [lsort -integer [dict keys $::rows]]
}

proc row_gaps {y x0 x1} {
  set gaps {}
  set start $x0
  if {[dict exists $::occupied $y]} {
    foreach span [dict get $::occupied $y] {
      lassign $span a b
      if {$b <= $x0 || $a >= $x1} {
        continue
      }
      if {$a > $start} {
        lappend gaps [list $start $a]
      }
      set start [expr {max($start, $b)}]
    }
  }
  if {$start < $x1} {
    lappend gaps [list $start $x1]
  }
  return $gaps
}

proc find_site {width height aim} {
  lassign $aim aim_x aim_y
  set best ""
  foreach y $::row_ys {
    set dy [expr {abs($y + $height / 2 - $aim_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    foreach segment [dict get $::rows $y] {
      lassign $segment x0 x1 orient site
      foreach gap [row_gaps $y $x0 $x1] {
        lassign $gap a b
        if {$b - $a < $width} {
          continue
        }
        set x [expr {$aim_x - $width / 2}]
        set x [expr {$x0 + round(($x - $x0) / double($site)) * $site}]
        set low [expr {$x0 + int(ceil(($a - $x0) / double($site))) * $site}]
        set high [expr {$x0 + int(floor(($b - $width - $x0) / double($site))) * $site}]
        if {$high < $low} {
          continue
        }
        set x [expr {max($low, min($high, $x))}]
        set cost [expr {$dy + abs($x + $width / 2 - $aim_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site for a cell of width $width"
  }
  return [lrange $best 1 end]
}

proc place_free {inst aim} {
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [find_site $width [$master getHeight] $aim] x y orient
  set x1 [expr {$x + $width}]
  set kept {}
  if {[dict exists $::fillers $y]} {
    foreach filler [dict get $::fillers $y] {
      lassign $filler a b cell
      if {$b > $x && $a < $x1} {
        lappend ::fillers_removed [key $cell]
        odb::dbInst_destroy $cell
      } else {
        lappend kept $filler
      }
    }
    dict set ::fillers $y $kept
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set spans {}
  if {[dict exists $::occupied $y]} {
    set spans [dict get $::occupied $y]
  }
  dict set ::occupied $y [lsort -integer -index 0 [linsert $spans 0 [list $x $x1]]]
  return [list [expr {$x + $width / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Cells with a pin of their own go first, then the rest from the most tied
# to placed pins down.
set fillers_removed {}
index_rows [dict create]
set order {}
foreach inst $new_cells {
  set fixed 0
  foreach point [pin_points $inst] {
    incr fixed
  }
  set first [expr {[dict exists $pin_cells [key $inst]] ? 1 : 0}]
  lappend order [list $first $fixed $inst]
}
foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $order]] {
  set inst [lindex $entry 2]
  set aim [cell_point $inst]
  set place [place_free $inst $aim]
  dict unset estimate [key $inst]
  eco_note "placed [key $inst] ([[$inst getMaster] getName]) centred at [format {%.3f %.3f} \
    [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]] um, \
    [format %.2f [expr {[distance $place $aim] / 1000.0}]] um from its aim"
}

# Port buffers stay at their pins, like the flow's own
foreach name [dict keys $pin_cells] {
  set inst [find_inst $name]
  $inst setDoNotTouch 1
  [[$inst findITerm A] getNet] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new scan flop goes into a different chain of the shortest length,
# the nearest such chain, between two consecutive rising-edge clk flops
# whose pair lies nearest to it. The chains keep the flow's order and file.
set chain_header {}
set chain_tail {}
set chains [dict create]
set file [open $::env(ECO_START_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} {
    lappend chain_header $line
    continue
  }
  set fields [split $line " "]
  if {[lindex $fields 0] eq "-"} {
    lappend chain_tail $line
    continue
  }
  lassign $fields chain position name clock
  set kind [join [lrange $fields 4 end] " "]
  set members {}
  if {[dict exists $chains $chain]} {
    set members [dict get $chains $chain]
  }
  if {[llength $members] != $position} {
    error "chain file: position $position of chain $chain out of order"
  }
  dict lappend chains $chain [list $name $clock $kind]
}
close $file

proc flop_count {members} {
  set count 0
  foreach member $members {
    if {[string match flop* [lindex $member 2]]} {
      incr count
    }
  }
  return $count
}

set shortest ""
foreach chain [dict keys $chains] {
  set count [flop_count [dict get $chains $chain]]
  if {$shortest eq "" || $count < $shortest} {
    set shortest $count
  }
}
set candidates {}
foreach chain [dict keys $chains] {
  if {[flop_count [dict get $chains $chain]] == $shortest} {
    lappend candidates $chain
  }
}
eco_note "scan: [dict size $chains] chains, [llength $candidates] of $shortest flops: $candidates"
if {[llength $registers] > [llength $candidates]} {
  error "scan: [llength $registers] new flops and only [llength $candidates] chains of $shortest flops"
}

# Best place of each new flop in each candidate chain
set places [dict create]
foreach inst $registers {
  set point [cell_point $inst]
  foreach chain $candidates {
    set members [dict get $chains $chain]
    set best ""
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [lindex $members $index] name_a clock_a kind_a
      lassign [lindex $members [expr {$index + 1}]] name_b clock_b kind_b
      if {$clock_a ne "clk" || $clock_b ne "clk" || $kind_a ne "flop" || $kind_b ne "flop"} {
        continue
      }
      set cell_b [start_inst $name_b]
      if {![string match SDFH* [[$cell_b getMaster] getName]]} {
        continue
      }
      set cost [expr {[distance $point [cell_point [start_inst $name_a]]] + [distance $point [cell_point $cell_b]]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index]
      }
    }
    if {$best ne ""} {
      dict set places [key $inst] $chain $best
    }
  }
}

# The least total length over all ways of giving each flop its own chain
proc assign {flops free} {
  if {[llength $flops] == 0} {
    return [list 0 {}]
  }
  set flop [lindex $flops 0]
  set best ""
  foreach chain $free {
    if {![dict exists $::places $flop $chain]} {
      continue
    }
    set rest [assign [lrange $flops 1 end] [lsearch -all -inline -not -exact $free $chain]]
    if {[lindex $rest 0] eq "none"} {
      continue
    }
    set cost [expr {[lindex [dict get $::places $flop $chain] 0] + [lindex $rest 0]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [concat [list $chain] [lindex $rest 1]]]
    }
  }
  if {$best eq ""} {
    return [list none {}]
  }
  return $best
}

set flop_names {}
foreach inst $registers {
  lappend flop_names [key $inst]
}
lassign [assign $flop_names $candidates] total picks
if {$total eq "none"} {
  error "scan: no chain place for every new flop"
}

foreach name $flop_names chain $picks {
  set inst [find_inst $name]
  lassign [dict get $places $name $chain] cost index
  set members [dict get $chains $chain]
  set name_a [lindex $members $index 0]
  set name_b [lindex $members [expr {$index + 1}] 0]
  set cell_b [start_inst $name_b]

  set rank 1
  foreach other $candidates {
    if {[dict exists $places $name $other] && [lindex [dict get $places $name $other] 0] < $cost} {
      incr rank
    }
  }

  # The flop takes the scan input of the next stage and drives it from QN
  set scan_net [[$cell_b findITerm SI] getNet]
  eco_connect [$inst findITerm SI] $scan_net
  eco_connect [$cell_b findITerm SI] [output_net $inst QN]
  eco_connect [$inst findITerm SE] [[$cell_b findITerm SE] getNet]
  dict set chains $chain [linsert $members [expr {$index + 1}] [list $name clk flop]]
  eco_note "scan: $name into chain $chain at position [expr {$index + 1}], between $name_a and $name_b,\
    [format %.1f [expr {$cost / 1000.0}]] um to both, chain $rank of [llength $candidates] by distance"
}

set file [open $::env(ECO_CHAINS) w]
foreach line $chain_header {
  puts $file $line
}
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    lassign $member name clock kind
    puts $file "$chain $position $name $clock $kind"
    incr position
  }
}
foreach line $chain_tail {
  puts $file $line
}
close $file
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  lappend lengths [flop_count [dict get $chains $chain]]
}
eco_note "scan: flops per chain now [lsort -unique -integer $lengths] ($lengths)"

global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set round 0
set violations {}

# The router writes its report even when it is empty
proc drc_count {report} {
  if {![file exists $report]} {
    error "the router wrote no report $report"
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
proc reroute {} {
  set count 0
  foreach name [dict keys $::touched] {
    set net [find_net $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  eco_note "route $::round: $count nets lose their wires"
  global_route -end_incremental

  # The rows are filled again before the router, as in the flow
  filler_placement -prefix "$::prefix${::round}_FILLER_" $::env(FILL_CELLS)
  check_placement
  global_connect
  if {$count == 0} {
    eco_note "route $::round: no net changed"
    incr ::round
    return
  }

  set report $::results/eco_route_$::round.drc
  file delete $report
  set_thread_count $::route_threads
  detailed_route -output_drc $report -verbose 1
  set_thread_count $::other_threads
  set count [drc_count $report]
  lappend ::violations $count
  eco_note "route $::round: $count violations left by the router"
  set changed 0
  foreach name [dict keys $::start_wires] {
    set net [find_net $name]
    if {$net ne "NULL" && [wire_signature $net] ne [dict get $::start_wires $name]} {
      incr changed
    }
  }
  eco_note "route $::round: $changed start nets with other wires than at the start"
  set ::touched [dict create]
  incr ::round
}

reroute
set last_spef $results/eco_route_0.spef
extracted_timing $last_spef
timing_summary "after the edit"

# ----------------------------------------------------------------------------
# Timing repair of the new nets
# ----------------------------------------------------------------------------

# The repairs may size and buffer only the ECO's own cells and the nets
# whose pins it changed. Start cells, untouched nets and clock nets are
# kept from them.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[key [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set eco_nets [dict create]
foreach net [$block getNets] {
  set name [key $net]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  if {!$clock && (![dict exists $start_nets $name] || [dict exists $ever_touched $name])} {
    dict set eco_nets $name 1
  }
}

set fenced_nets {}
set fenced_cells {}
proc fence {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [key $inst]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::fenced_cells $inst
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::eco_nets [key $net]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::fenced_nets $net
    }
  }
}

proc unfence {} {
  foreach inst $::fenced_cells {
    $inst setDoNotTouch 0
  }
  foreach net $::fenced_nets {
    $net setDoNotTouch 0
  }
  set ::fenced_cells {}
  set ::fenced_nets {}
}

# The rows are full of fillers, so the repairs get room only around the
# ends that miss a margin, and a little around the new cells. The rest of
# the fill stays as it was.
proc path_end_cells {delay margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set inst [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc clear_fillers {radius} {
  index_rows [dict create]
  set boxes {}
  set ends [concat [path_end_cells min $::hold_margin] [path_end_cells max $::setup_margin]]
  foreach inst [lsort -unique $ends] {
    lassign [cell_point $inst] x y
    lappend boxes [list [expr {$x - $radius}] [expr {$y - $radius}] [expr {$x + $radius}] [expr {$y + $radius}]]
  }
  set near [expr {$radius / 2}]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [key $inst]] || [[$inst getMaster] isFiller]} {
      continue
    }
    lassign [cell_point $inst] x y
    lappend boxes [list [expr {$x - $near}] [expr {$y - $near}] [expr {$x + $near}] [expr {$y + $near}]]
  }
  set count 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach y $::row_ys {
      if {$y < $y0 || $y > $y1 || ![dict exists $::fillers $y]} {
        continue
      }
      set kept {}
      foreach filler [dict get $::fillers $y] {
        lassign $filler a b cell
        if {$b > $x0 && $a < $x1} {
          lappend ::fillers_removed [key $cell]
          odb::dbInst_destroy $cell
          incr count
        } else {
          lappend kept $filler
        }
      }
      dict set ::fillers $y $kept
    }
  }
  eco_note "repair: $count fillers removed within [expr {$radius / 1000.0}] um of [llength [lsort -unique $ends]] ends that miss a margin and half that of the new cells"
}

set repair_rounds $::env(ECO_REPAIR_ROUNDS)
set repair_cells {}
for {set pass 0} {$pass < $repair_rounds} {incr pass} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  # Later rounds go on only for an end below a margin
  set target [expr {$pass == 0 ? $setup_target : $setup_margin}]
  if {$setup >= $target && $hold >= $hold_margin} {
    eco_note "repair: setup and hold meet their targets of $target and $hold_margin ps"
    break
  }
  eco_note "repair $pass: worst setup [format %.2f $setup] ps, worst hold [format %.2f $hold] ps"

  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [key $inst] [[$inst getMaster] getName]
  }
  set pins_before [dict create]
  set wires_before [dict create]
  foreach name [dict keys $eco_nets] {
    set net [find_net $name]
    if {$net ne "NULL"} {
      dict set pins_before $name [net_pins $net]
      dict set wires_before $name [wire_signature $net]
    }
  }

  clear_fillers $::env(ECO_FILL_RADIUS)
  fence
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_target -skip_cell_moves -skip_gate_cloning -skip_pin_swap \
    -skip_remap -skip_buffer_removal -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_cell_moves -verbose
  unfence

  # New and resized cells go to free sites at their places
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [key $inst]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $cells_before $name]} {
      dict set moved $name $inst
      lappend repair_cells $inst
    } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      if {[dict exists $start_cells $name]} {
        error "repair: start cell $name was resized"
      }
      dict set moved $name $inst
    }
  }
  set gone [dict create]
  foreach name $fillers_removed {
    dict set gone $name 1
  }
  foreach name [dict keys $cells_before] {
    if {[dict exists $start_cells $name] && ![dict exists $gone $name] && [find_inst $name] eq "NULL"} {
      error "repair: start cell $name was removed"
    }
  }
  index_rows $moved
  foreach name [dict keys $moved] {
    set inst [dict get $moved $name]
    set box [$inst getBBox]
    place_free $inst [list [$box xCenter] [$box yCenter]]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    if {![string match "$prefix*" $name]} {
      $inst rename "$prefix[$inst getName]"
    }
  }
  foreach net [$block getNets] {
    set name [key $net]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $start_nets $name] && ![dict exists $eco_nets $name]} {
      if {![string match "$prefix*" $name]} {
        $net rename "$prefix[$net getName]"
      }
      dict set eco_nets [key $net] 1
      touch $net
    } elseif {[dict exists $pins_before $name] && ([dict get $pins_before $name] ne [net_pins $net]
                                                   || [dict get $wires_before $name] ne [wire_signature $net])} {
      # The repairs take the wires off a net that they try, even if they
      # then leave it as it was.
      touch $net
    }
  }
  eco_note "repair $pass: [dict size $moved] cells added or resized, [dict size $touched] nets changed"
  global_connect
  reroute
  set last_spef $results/eco_route_$round.spef
  extracted_timing $last_spef
  timing_summary "after repair $pass"
  if {[dict size $moved] == 0} {
    eco_note "repair $pass: nothing left that the repairs may change"
    break
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Start cells get their own status and flags back
set moved_cells {}
set removed_cells {}
set removed_fillers 0
foreach name [dict keys $start_cells] {
  lassign [dict get $start_cells $name] location orient status master dont_touch
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    if {[[$db findMaster $master] isFiller]} {
      incr removed_fillers
    } else {
      lappend removed_cells $name
    }
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved_cells $name
  }
  $inst setPlacementStatus $status
  $inst setDoNotTouch $dont_touch
}
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [key $inst]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set rerouted 0
foreach name [dict keys $start_wires] {
  set net [find_net $name]
  if {$net eq "NULL" || [wire_signature $net] ne [dict get $start_wires $name]} {
    incr rerouted
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [key $net]]} {
    incr new_nets
  }
}

set filler_count 0
set logic_count 0
foreach master [lsort [dict keys $added]] {
  if {[[$db findMaster $master] isFiller]} {
    incr filler_count [dict get $added $master]
  } else {
    incr logic_count [dict get $added $master]
    eco_note "added: [dict get $added $master] $master"
  }
}
eco_note "cells added: $logic_count, fillers added: $filler_count"
eco_note "cells removed: [llength $removed_cells], fillers removed: $removed_fillers"
foreach name $removed_cells {
  eco_note "  removed $name"
}
eco_note "cells moved: [llength $moved_cells]"
eco_note "nets rerouted: $rerouted of [dict size $start_wires] start nets, $new_nets new nets"
eco_note "repair: [llength $repair_cells] cells added by the repairs"
eco_note "router violations by route: $violations"

# The router checks the whole finished layout once more
set_thread_count $route_threads
detailed_route -check_only -output_drc $results/eco_final.drc -verbose 0
set_thread_count $other_threads
set final_violations [drc_count $results/eco_final.drc]
eco_note "router check of the final layout: $final_violations violations"
timing_summary "after"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
foreach name $moved_cells {
  eco_note "  moved $name"
}

file copy -force $last_spef $results/eco_after.spef
write_db $results/6_final.odb
write_def $results/6_final.def
if {[llength $moved_cells] > 0 || [lindex $violations end] > 0 || $final_violations > 0} {
  error "ECO: [llength $moved_cells] start cells moved, [lindex $violations end] violations after the last route,\
    $final_violations in the final check"
}
