# ============================================================================
# grt_setup.tcl -- layer RC and timing margins of global routing
# ============================================================================

# The layer RC fitted to this block's extraction replaces the platform's
# values for the global-route estimate and its repair. Only this step reads
# it, and later steps extract their own parasitics.
source $::env(GRT_LAYER_RC)

# Stage margins from the layer RC and stage margins record
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)

# Hold margin at the SRAM inputs
# The estimate reads hold at SRAM inputs, behind long wires to pins on the
# macros' edges, further from the extraction than at the registers. With
# GRT_MACRO_HOLD_MARGIN above 0, the SRAM clock pins get a hold uncertainty
# that much above their clock's for this step's repair, so that every SRAM
# input is repaired to GRT_HOLD_MARGIN plus that. grt_finish.tcl takes it
# off again before the step writes its database and SDC. At 0 nothing is
# set.
proc grt_clock_hold_uncertainty {sdc clock} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_clock_uncertainty\s+-hold\s+(\S+)\s+(\S+)\s*$} $line -> value name]
        && $name eq $clock} {
      set found $value
    }
  }
  if {$found eq ""} {
    error "grt_setup: no hold uncertainty of clock $clock in $sdc"
  }
  return $found
}

set ::grt_macro_clock_pins {}
set ::grt_macro_hold_margin $::env(GRT_MACRO_HOLD_MARGIN)
set sdc $::env(RESULTS_DIR)/4_cts.sdc
foreach inst [[ord::get_db_block] getInsts] {
  if {$::grt_macro_hold_margin == 0 || ![[$inst getMaster] isBlock]} {
    continue
  }
  set inst_name [string map {\\ ""} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "$inst_name/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_full_name $clocks]
    set uncertainty [expr {[grt_clock_hold_uncertainty $sdc $clock] + $::env(GRT_MACRO_HOLD_MARGIN)}]
    set_clock_uncertainty -hold $uncertainty $pin
    lappend ::grt_macro_clock_pins $pin
  }
}
if {$::grt_macro_hold_margin != 0} {
  if {[llength $::grt_macro_clock_pins] == 0} {
    error "grt_setup: no macro clock pin found"
  }
  puts "Global route: hold uncertainty raised by $::grt_macro_hold_margin at [llength $::grt_macro_clock_pins] macro clock pins"
}

# M6 capacity
# The 512-bit write data crosses the west staging column and the read data
# the east one on M6, the only horizontal signal layer over the macros. The
# adjustment stands for tracks that detailed routing loses to pins and vias,
# and M6 has no pins. With 25% taken away run R7 overflowed on 42 M6 edges,
# and with 10% run R11 still on two at the west column's pin edge. The
# detailed router met every such edge with no violation, so M6 keeps its
# tracks.
set_global_routing_layer_adjustment M6 $::env(GRT_M6_ADJUSTMENT)
