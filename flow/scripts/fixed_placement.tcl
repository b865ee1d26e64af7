# ============================================================================
# fixed_placement.tcl -- pins and macros FIXED where a placement file says
# ============================================================================
#
# macro_place.tcl sources this file when FIXED_PLACEMENT_FILE names a file
# that scripts/write_fixed_placement.py wrote from a final DEF (for release
# 1.2, flow/placement/release-1.1.txt: release 1.1's pins and macros). Every
# port gets the file's pin shapes and every macro the file's location and
# orientation, all FIXED (the database's FIRM, which DEF writes as FIXED),
# during the floorplan, so that neither the pin
# placer nor the placers move them afterwards. Each port and macro of the
# design must be in the file, and each one in the file in the design.
# Supply pins are made by the power grid: the file lists them for the
# comparison of scripts/write_fixed_placement.py check, and they are not
# placed here.

# Names without the escapes of the netlist, as both sides are matched
proc fixed_placement_key {name} {
  return [string map {\\ {}} $name]
}

# The placement file: a dict with die, pins (name -> direction, supply flag
# and shapes of {layer xlo ylo xhi yhi} in DEF units, absolute) and macros
# (name -> master x y orient)
proc read_fixed_placement {path} {
  if {![file readable $path]} {
    utl::error FLW 970 "FIXED_PLACEMENT_FILE $path cannot be read."
  }
  set handle [open $path r]
  set lines [split [read $handle] "\n"]
  close $handle

  set placement [dict create die {} units {} format {} pins {} macros {}]
  set number 0
  foreach line $lines {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    set kind [lindex $fields 0]
    switch -- $kind {
      format {
        dict set placement format [lrange $fields 1 end]
      }
      units {
        dict set placement units [lindex $fields 1]
      }
      die {
        dict set placement die [lrange $fields 1 4]
      }
      design - count {
      }
      pin - supply {
        if {[llength $fields] != 14} {
          utl::error FLW 971 "$path:$number: a pin line has 14 fields."
        }
        lassign $fields kind name direction use port status x y orient layer xlo ylo xhi yhi
        set box [fixed_placement_transform $orient $xlo $ylo $xhi $yhi]
        lassign $box bxlo bylo bxhi byhi
        set shape [list $layer [expr {$bxlo + $x}] [expr {$bylo + $y}] [expr {$bxhi + $x}] [expr {$byhi + $y}]]
        set key [fixed_placement_key $name]
        if {[dict exists $placement pins $key]} {
          set pin [dict get $placement pins $key]
        } else {
          set pin [dict create name $name direction $direction supply [expr {$kind eq "supply"}] shapes {}]
        }
        dict lappend pin shapes $shape
        dict set placement pins $key $pin
      }
      macro {
        if {[llength $fields] != 7} {
          utl::error FLW 971 "$path:$number: a macro line has 7 fields."
        }
        lassign $fields kind name master status x y orient
        dict set placement macros [fixed_placement_key $name] [list $name $master $x $y $orient]
      }
      default {
        utl::error FLW 971 "$path:$number: unreadable line."
      }
    }
  }
  if {[dict get $placement format] ne {picabo-fixed-placement 1}} {
    utl::error FLW 971 "$path is no placement file of scripts/write_fixed_placement.py."
  }
  return $placement
}

# A shape relative to its port's location, turned by a DEF orientation
proc fixed_placement_transform {orient xlo ylo xhi yhi} {
  set corners {}
  foreach {x y} [list $xlo $ylo $xhi $yhi] {
    switch -- $orient {
      N  { lappend corners $x $y }
      S  { lappend corners [expr {-$x}] [expr {-$y}] }
      W  { lappend corners [expr {-$y}] $x }
      E  { lappend corners $y [expr {-$x}] }
      FN { lappend corners [expr {-$x}] $y }
      FS { lappend corners $x [expr {-$y}] }
      FW { lappend corners $y $x }
      FE { lappend corners [expr {-$y}] [expr {-$x}] }
      default { utl::error FLW 971 "Unknown orientation $orient in the placement file." }
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# DEF orientation to the database's
proc fixed_placement_orient {orient} {
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  if {![dict exists $orients $orient]} {
    utl::error FLW 971 "Unknown orientation $orient in the placement file."
  }
  return [dict get $orients $orient]
}

# Every port and macro of the design against the file, both ways. Ports and
# macros are found by query: the block's ports, and the instances whose
# master is a block.
proc check_fixed_placement_names {placement path} {
  set block [ord::get_db_block]
  set pins [dict get $placement pins]
  set macros [dict get $placement macros]

  set missing {}
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set key [fixed_placement_key [$bterm getName]]
    dict set ports $key $bterm
    if {![dict exists $pins $key]} {
      lappend missing "port [$bterm getName]"
    }
  }
  set insts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set key [fixed_placement_key [$inst getName]]
      dict set insts $key $inst
      if {![dict exists $macros $key]} {
        lappend missing "macro [$inst getName]"
      }
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 972 "[llength $missing] ports or macros of the design are not in $path: [lrange $missing 0 9]"
  }

  set unknown {}
  dict for {key pin} $pins {
    # Supply pins come with the power grid, after the macros
    if {![dict get $pin supply] && ![dict exists $ports $key]} {
      lappend unknown "port [dict get $pin name]"
    }
  }
  dict for {key macro} $macros {
    if {![dict exists $insts $key]} {
      lappend unknown "macro [lindex $macro 0]"
    } elseif {[[[dict get $insts $key] getMaster] getName] ne [lindex $macro 1]} {
      lappend unknown "macro [lindex $macro 0] of master [[[dict get $insts $key] getMaster] getName], not [lindex $macro 1]"
    }
  }
  if {[llength $unknown] > 0} {
    utl::error FLW 973 "[llength $unknown] ports or macros of $path are not in the design: [lrange $unknown 0 9]"
  }
  return [list $ports $insts]
}

# Places every port's pin and every macro FIXED as the file says
proc apply_fixed_placement {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set placement [read_fixed_placement $path]

  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {$die_box != [dict get $placement die] || [$block getDefUnits] != [dict get $placement units]} {
    utl::error FLW 974 "The die {$die_box} in units of [$block getDefUnits] is not the file's {[dict get $placement die]} in [dict get $placement units]."
  }
  lassign [check_fixed_placement_names $placement $path] ports insts

  # Macros
  dict for {key macro} [dict get $placement macros] {
    lassign $macro name master x y orient
    set inst [dict get $insts $key]
    $inst setOrient [fixed_placement_orient $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {[$inst getLocation] != [list $x $y] || [$inst getOrient] ne [fixed_placement_orient $orient]} {
      utl::error FLW 975 "Macro $name stands at [$inst getLocation] [$inst getOrient], not at $x $y $orient."
    }
  }

  # Pins: the port's shapes from the file, on a pin of its own
  set placed 0
  dict for {key pin} [dict get $placement pins] {
    if {[dict get $pin supply]} {
      continue
    }
    set bterm [dict get $ports $key]
    if {[$bterm getIoType] ne [dict get $pin direction]} {
      utl::error FLW 976 "Port [$bterm getName] is [$bterm getIoType] in the design and [dict get $pin direction] in the file."
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $pin shapes] {
      lassign $shape layer_name xlo ylo xhi yhi
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        utl::error FLW 977 "Pin [$bterm getName]: no layer $layer_name in the technology."
      }
      odb::dbBox_create $bpin $layer $xlo $ylo $xhi $yhi
    }
    $bpin setPlacementStatus FIRM
    incr placed
  }

  set supply [expr {[dict size [dict get $placement pins]] - $placed}]
  puts [format "Fixed placement from %s: %d pins and %d macros FIXED (%d supply pins left to the power grid)" \
    $path $placed [dict size [dict get $placement macros]] $supply]
  foreach key [lsort [dict keys $insts]] {
    set inst [dict get $insts $key]
    set box [$inst getBBox]
    puts [format "  %-48s %-16s %-5s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double([$block getDefUnits])}] [expr {[$box yMin] / double([$block getDefUnits])}]]
  }
}

# Every port's pin still where the file has it, FIXED: for the hooks after
# the floorplan, which must not move them
proc verify_fixed_pins {path} {
  set block [ord::get_db_block]
  set placement [read_fixed_placement $path]
  lassign [check_fixed_placement_names $placement $path] ports insts
  set moved {}
  dict for {key pin} [dict get $placement pins] {
    if {[dict get $pin supply]} {
      continue
    }
    set bterm [dict get $ports $key]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
        lappend moved "[$bterm getName] ([$bpin getPlacementStatus])"
      }
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort [dict get $pin shapes]]} {
      lappend moved [$bterm getName]
    }
  }
  if {[llength $moved] > 0} {
    utl::error FLW 978 "[llength $moved] pins are not FIXED where $path has them: [lrange $moved 0 9]"
  }
  return [dict size $ports]
}
