# ============================================================================
# synth.tcl -- gatesyn synthesis of picabo_txs
# ============================================================================

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)
source $::env(SYNTH_TECH)

file mkdir $out/reports

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, LVT first so that it sets the units, macros last
read_liberty {*}$tech_slow_libs
read_liberty {*}$tech_macro_libs

set_dont_use $tech_dont_use

# Scan flops are swapped in after the floorplan, and the RTL has no latches
# and no falling edges.
set_dont_use {SDF* DHL* DLL* DFFL*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter NUM_PATHS=$::env(NUM_PATHS) {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)

# Every module stays a group of cells, so that cells can be counted and
# placed by unit, while logic is still optimised across the borders.
set_keep_hierarchy -all -across

# Registers keep their names, polarity and count, so that the register
# pairing of sign-off and equivalence holds.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates of the kit, whose test enable is wired to scan_en below.
# ICGx4 drives the 15 or so registers that an enable has here, and the plain
# gates set up their enable in about half the time of the DC ones. The pkt_
# and dma_ output registers load or hold through a mux on their ready input
# and never through a gate's enable, which would have to be settled before
# the clock edge.
set_clock_gating -cells ICGx4_ASAP7_75t_L -except {u_out/pkt_t* u_gather/dma_*}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# In operation the reset ports reach only the synchronizers' asynchronous
# pins, because case analysis shuts the test mux behind them. Synthesis cuts
# paths at the case value's own pin and does not carry it through logic, so
# it would time the mux as a path to the outputs. Both are cut here, and
# sign-off keeps their bound.
set_false_path -from [get_ports $::env(SYNTH_RESETS)]

# Cells are built 5% slower than the sign-off derate, which leaves room for
# what placement and routing lose.
set_timing_derate -late 1.10 -cell_delay

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# gatesyn has no adder map or ABC script to set: it picks adder forms by
# timing. LVT leads and SLVT comes in only where a path needs it.
synthesize -effort high -stages $out/stages

report_results                 > $out/reports/results.txt
report_cell_usage              > $out/reports/cells.txt
report_cell_usage -flat        > $out/reports/cells_flat.txt
report_estimate -path_count 4  > $out/reports/estimate.txt
report_checks -path_count 100 -format end > $out/reports/endpoints.txt
report_checks -path_count 20   > $out/reports/paths.txt
report_check_types             > $out/reports/electrical.txt
report_self_check              > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv

write_netlist -flat -paths $out/$top.raw.v
write_hints $out/hints

# ----------------------------------------------------------------------------
# Clock gate test enable
# ----------------------------------------------------------------------------

# The inferred clock gates come with SE tied low. Wire every SE to scan_en
# instead, so that shift holds the gates open, and drop the tie cells that
# fed nothing else.
set in [open $out/$top.raw.v]
set text [read $in]
close $in

set gates 0
set ties {}
set edited {}
foreach line [split $text \n] {
  if {[regexp {^\s*(ICGx\S+_ASAP7_75t_\S+)\s} $line]} {
    set in_gate 1
  }
  if {[info exists in_gate] && [regexp {^(\s*\.SE\()([^)]+)(\).*)$} $line -> head net tail]} {
    lappend ties [string trim $net]
    set line "${head}scan_en${tail}"
    incr gates
    unset in_gate
  }
  lappend edited $line
}
set text [join $edited \n]

foreach net [lsort -unique $ties] {
  set pattern [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $net]
  if {![regexp "\\(\\s*$pattern\\s*\\)" $text]} {
    continue
  }
  set readers [regexp -all "\\.\[A-Z0-9\]+\\(\\s*$pattern\\s*\\)" $text]
  if {$readers == 1} {
    regsub "\\n\\s*TIELO\\S+ \[^;\]*\\(\\s*$pattern\\s*\\)\\s*\\);" $text "" text
    regsub "\\n\\s*wire $pattern;" $text "" text
  }
}

set netlist [open $out/$top.v w]
puts -nonewline $netlist $text
close $netlist
puts "synth: $gates clock gates take SE from scan_en"

# ----------------------------------------------------------------------------
# Counts by unit and flavour
# ----------------------------------------------------------------------------

# Cells, macros and area by the top-level instance that holds them
set units [dict create]
set areas [dict create]
set flavours [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\?\S+)\s*\($} $line -> cell name]} {
    continue
  }
  set unit top
  regexp {^\\?([^.]+)\.} $name -> unit
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0}
  }
  if {![dict exists $areas $cell]} {
    dict set areas $cell [get_property [lindex [get_lib_cells */$cell] 0] area]
  }
  lassign [dict get $units $unit] cells macros area
  if {[string match fakeram* $cell]} {
    incr macros
  } else {
    incr cells
  }
  dict set units $unit [list $cells $macros [expr {$area + [dict get $areas $cell]}]]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> tag]} {
    dict incr flavours $tag
  }
}

set report [open $out/reports/units.txt w]
puts $report [format "%-16s %8s %7s %10s" unit cells macros area_um2]
set total {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells macros area
  puts $report [format "%-16s %8d %7d %10.1f" $unit $cells $macros $area]
  set total [lmap sum $total part [list $cells $macros $area] {expr {$sum + $part}}]
}
lassign $total cells macros area
puts $report [format "%-16s %8d %7d %10.1f" total $cells $macros $area]
puts $report ""
foreach tag [lsort [dict keys $flavours]] {
  set count [dict get $flavours $tag]
  puts $report [format "%-4s %8d cells, %5.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
close $report
puts "synth: $cells cells and $macros macros, [format %.1f $area] um2"
