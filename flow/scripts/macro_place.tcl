# ============================================================================
# macro_place.tcl -- macros placed by region from the data flow, or where a
# fixed placement file says
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir units.tcl]

# Each macro inside the core and clear of the others with both halos
proc check_macro_boxes {insts halo} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x0 < [$core xMin] / double($dbu) - 1e-6 || $y0 < [$core yMin] / double($dbu) - 1e-6
        || $x1 > [$core xMax] / double($dbu) + 1e-6 || $y1 > [$core yMax] / double($dbu) + 1e-6} {
      utl::error FLW 913 "Macro [$inst getName] lies outside the core."
    }
    foreach other $boxes {
      lassign $other name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 + 2 * $halo - 1e-6 && $ox0 < $x1 + 2 * $halo - 1e-6
          && $y0 < $oy1 + 2 * $halo - 1e-6 && $oy0 < $y1 + 2 * $halo - 1e-6} {
        utl::error FLW 914 "Macros [$inst getName] and $name overlap with their halos."
      }
    }
    lappend boxes [list [$inst getName] $x0 $y0 $x1 $y1]
  }
  return $boxes
}

# Release 1.2 keeps release 1.1's pins and macros: with FIXED_PLACEMENT_FILE
# set, every pin and macro is placed FIXED where that file says, and the
# regions below, which follow the synthesized unit areas, are not used.
if {[info exists ::env(FIXED_PLACEMENT_FILE)] && $::env(FIXED_PLACEMENT_FILE) ne ""} {
  source [file join $script_dir fixed_placement.tcl]
  apply_fixed_placement $::env(FIXED_PLACEMENT_FILE)
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  check_macro_boxes $macros $::env(MACRO_HALO)
  return
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro origins sit on the site and M5 grid in x (0.432 um) and on the row
# and M4 grid in y (2.16 um), so rows cut cleanly and pins meet tracks.
set grid_x 0.432
set grid_y 2.16
set halo $::env(MACRO_HALO)

# Row pieces narrower than this get no tap beside a macro
set min_channel [expr {14.0 + 2 * $halo}]

# Cells may fill the regions that the macros leave to 45%. That keeps the
# datapath under 55% after scan flops and repair buffers are added.
set region_fill 0.45

# The cache channel between the path banks also takes the pins of six
# macros, so its own cells get less of it.
set channel_fill 0.30

# Vertical signal track pitch on M5
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

set path_banks [macros_by_role fakeram_256x64 {*u_seq*g_bank*}]
set sge_banks [macros_by_role fakeram_256x64 {*u_gather*g_bank*}]
set stage_buffers [macros_by_role fakeram7_64x256 {*u_stage*u_buf*}]
set queue_state [macros_by_role fakeram_256x128 {*u_wr*u_qstate*}]

set counts [list [llength $path_banks] [llength $sge_banks] [llength $stage_buffers] [llength $queue_state]]
if {[llength $path_banks] < 6 || [llength $path_banks] > 12
    || [lrange $counts 1 end] ne {4 4 1}} {
  utl::error FLW 910 "Macro roles: expected 6 to 12 path banks, 4 SGE banks, 4 staging and 1 queue-state macro, found $counts."
}
set placed [concat $path_banks $sge_banks $stage_buffers $queue_state]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    utl::error FLW 911 "Macro [$inst getName] has no region."
  }
}

set bank_w [expr {[[[lindex $path_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_h [expr {[[[lindex $path_banks 0] getMaster] getHeight] / double($dbu)}]
set stage_w [expr {[[[lindex $stage_buffers 0] getMaster] getWidth] / double($dbu)}]
set stage_h [expr {[[[lindex $stage_buffers 0] getMaster] getHeight] / double($dbu)}]
set queue_w [expr {[[[lindex $queue_state 0] getMaster] getWidth] / double($dbu)}]

# Pin side channels: the kit's fakerams have all pins on the west edge, so
# a pair is the west macro mirrored (MY) and the east one as drawn (R0),
# both on the grid.
set pair_step [snap_up [expr {$bank_w + $min_channel}] $grid_x]
set pair_w [expr {$pair_step + $bank_w}]

# ----------------------------------------------------------------------------
# South-west: SGE banks in one row of two mirrored pairs
# ----------------------------------------------------------------------------

set sge_y [snap_up $core_y0 $grid_y]
set x [snap_up $core_x0 $grid_x]
foreach inst $sge_banks {
  set slot [lsearch -exact $sge_banks $inst]
  if {$slot % 2 == 0} {
    place_at $inst $x $sge_y MY
    set x [expr {$x + $pair_step}]
  } else {
    place_at $inst $x $sge_y R0
    set x [snap_up [expr {$x + $bank_w + 2 * $halo}] $grid_x]
  }
}
set sge_top [expr {$sge_y + $bank_h}]

# ----------------------------------------------------------------------------
# South-east corner: queue state, pins facing west
# ----------------------------------------------------------------------------

set queue_x [snap_down [expr {$core_x1 - $queue_w}] $grid_x]
set queue_y [snap_up $core_y0 $grid_y]
place_at [lindex $queue_state 0] $queue_x $queue_y R0
set queue_top [expr {$queue_y + [[[lindex $queue_state 0] getMaster] getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Staging columns across x, from the unit areas
# ----------------------------------------------------------------------------

# Region widths from the synthesized unit areas. The datapath takes the
# width that its cells need first, because it has nowhere else to go, and
# the output region east of staging the rest. The path banks leave the
# west and east sides free up to the north edge, so the datapath runs from
# the SGE row to the top, and output cells also use the space above and
# below the staging columns and east of the path banks.
set areas [unit_areas]
set datapath_area [expr {[dict_or_zero $areas u_pld_skid] + [dict_or_zero $areas u_align] + [dict_or_zero $areas u_crc]}]
set output_area [expr {[dict_or_zero $areas u_out] + [dict_or_zero $areas u_hdr]}]
set stage_area [dict_or_zero $areas u_stage]

set column_h [expr {2 * $stage_h + 2 * $halo}]
set west_h [expr {$core_y1 - $sge_top - $halo}]
# Each staging macro has its 256 read-data pins on every M4 track of the
# lowest 12.3 um of its pin edge, and its write-data pins likewise. Both
# faces' runs must turn onto vertical tracks in the channel, at 75% of the
# M5 tracks after the global router's adjustment, beside the channel's own
# cells at full density. A channel sized by area alone, 30.7 um, overflowed
# at those pins in runs R7 and R9.
set pin_run 256
set escape_w [expr {2 * $pin_run * $m5_pitch / 0.75}]
set stage_channel [expr {max($min_channel, $escape_w + $stage_area / $column_h)}]
set stage_step [snap_up [expr {$stage_w + $stage_channel}] $grid_x]
set shared_w [expr {$core_x1 - $core_x0 - $stage_step - $stage_w - 2 * $halo}]
set datapath_w [expr {min(max($datapath_area / ($region_fill * $west_h), $min_channel), $shared_w - $min_channel)}]

set stage_x [snap_up [expr {$core_x0 + $datapath_w + $halo}] $grid_x]
set stage_east_x [expr {$stage_x + $stage_step}]
set stage_east [expr {$stage_east_x + $stage_w}]

# ----------------------------------------------------------------------------
# North band: path banks in two columns whose pins face one channel, where
# the record cache and the pick sit, over the west staging column
# ----------------------------------------------------------------------------

# Every bank is read into the one cache in the same cycle, so each bank's
# pins face that channel across the same short distance. The west column is
# mirrored (MY) and the east column is as drawn (R0). The band ends west of
# the east staging column, so that column can stand higher than the west
# one and open the staging channel's south end (below).
set per_column [expr {([llength $path_banks] + 1) / 2}]
set bank_step [snap_up [expr {$bank_h + 2 * $halo}] $grid_y]
set bank_column_h [expr {$per_column * $bank_h + ($per_column - 1) * ($bank_step - $bank_h)}]
set cache_area [expr {[dict_or_zero $areas u_seq] + [dict_or_zero $areas u_fb_skid]}]
set cache_w [snap_up [expr {max($min_channel, $cache_area / ($channel_fill * $bank_column_h))}] $grid_x]
set band_w [expr {2 * $bank_w + $cache_w}]
set band_x [snap_down [expr {$stage_east_x - 2 * $halo - $band_w}] $grid_x]
set cache_x0 [expr {$band_x + $bank_w}]
set cache_x1 [expr {$cache_x0 + $cache_w}]

set y [snap_down [expr {$core_y1 - $bank_h}] $grid_y]
foreach inst $path_banks {
  set index [lsearch -exact $path_banks $inst]
  set slot [expr {$index % $per_column}]
  set slot_y [expr {$y - $slot * $bank_step}]
  if {$index < $per_column} {
    place_at $inst $band_x $slot_y MY
  } else {
    place_at $inst $cache_x1 $slot_y R0
  }
}
set band_bottom [expr {$y - ($per_column - 1) * $bank_step}]
set band_x0 [expr {$band_x - $halo}]
set band_x1 [expr {$cache_x1 + $bank_w + $halo}]

# ----------------------------------------------------------------------------
# Staging columns in y
# ----------------------------------------------------------------------------

# The west column is centred between the SGE row and the path banks. The
# east column stands clear of the banks and is raised until the channel's
# south end is as wide as a pin channel, because every wire from the
# staging channel to the south passes beside its lower corner, where run R7
# overflowed.
set middle_h [expr {$band_bottom - $sge_top - 2 * $halo}]
set stage_y [snap_down [expr {($sge_top + $band_bottom - $column_h) / 2}] $grid_y]
if {$stage_y < $sge_top + 2 * $halo} {
  utl::error FLW 915 "The west staging column does not fit between the SGE row and the path banks."
}
set east_y [snap_up [expr {$sge_top + 2 * $halo + $min_channel}] $grid_y]
if {$stage_east + 2 * $halo > $queue_x} {
  set east_y [snap_up [expr {max($east_y, $queue_top + 2 * $halo)}] $grid_y]
}
set upper_y [snap_up [expr {$stage_y + $stage_h + 2 * $halo}] $grid_y]
set east_upper_y [snap_up [expr {$east_y + $stage_h + 2 * $halo}] $grid_y]

set datapath_room [expr {($stage_x - $halo - $core_x0) * $west_h}]
set output_room [expr {($core_x1 - $stage_east - $halo) * $middle_h + ($stage_east - $stage_x) * ($middle_h - $column_h)
                       + ($core_x1 - max($band_x1, $stage_east + $halo)) * ($core_y1 - $band_bottom)}]
foreach {region area room} [list datapath $datapath_area $datapath_room output $output_area $output_room] {
  if {$area > $region_fill * $room} {
    utl::warn FLW 912 [format "The %s region is %.0f%% filled by synthesis, over the %.0f%% planned." \
      $region [expr {100 * $area / $room}] [expr {100 * $region_fill}]]
  }
}

# Buffer A (0, 1) and buffer B (2, 3) face each other by beat half, so each
# write bit fans out and each read bit is muxed across the channel.
set stage_slots [list \
  [list $stage_x $stage_y MY] \
  [list $stage_x $upper_y MY] \
  [list $stage_east_x $east_y R0] \
  [list $stage_east_x $east_upper_y R0]]
foreach inst $stage_buffers slot $stage_slots {
  place_at $inst {*}$slot
}

# ----------------------------------------------------------------------------
# Checks and summary
# ----------------------------------------------------------------------------

set boxes [check_macro_boxes $placed $halo]

puts [format "Regions from unit areas (um2): datapath %.0f (%.0f%% filled), output %.0f (%.0f%%), staging %.0f" \
  $datapath_area [expr {100 * $datapath_area / $datapath_room}] \
  $output_area [expr {100 * $output_area / $output_room}] $stage_area]
puts [format "  datapath x %.1f to %.1f, staging x %.1f to %.1f, output x %.1f to %.1f" \
  $core_x0 $stage_x $stage_x $stage_east [expr {$stage_east + $halo}] $core_x1]
puts [format "  SGE row to y %.1f, path banks x %.1f to %.1f from y %.1f, cache channel x %.1f to %.1f" \
  $sge_top $band_x0 $band_x1 $band_bottom $cache_x0 $cache_x1]
puts [format "  staging west column y %.1f to %.1f, east column y %.1f to %.1f" \
  $stage_y [expr {$upper_y + $stage_h}] $east_y [expr {$east_upper_y + $stage_h}]]
foreach box $boxes {
  set inst [$block findInst [lindex $box 0]]
  puts [format "  %-48s %-16s %-3s %8.3f %8.3f" [lindex $box 0] \
    [[$inst getMaster] getName] [$inst getOrient] [lindex $box 1] [lindex $box 2]]
}
