# ============================================================================
# cts.tcl -- clock wires, tree cells and macro clock pins
# ============================================================================

set block [ord::get_db_block]

# Clock wires
# The platform estimates clock wire at 51 ohm/um, while the tree runs on M5
# and above at about 19, so the builder would size the tree for wire that
# it never gets.
set_wire_rc -clock -layer M5

# Tree cells
set_cts_config \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Macro clock gates
# Each SRAM is clocked through a gate of its own beside its clock pin. The
# builder would put the gates on a tree of their own and clock the SRAMs
# about 150 ps before the registers that they talk to, so the gates' clock
# pins are taken off the clock here and hung on the register tree
# afterwards.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gated [[$inst findITerm clk] getNet]
  set gate ""
  if {$gated ne "NULL"} {
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq ""} {
    utl::error FLW 951 "Clock tree: [$inst getName] has no clock gate on its clock pin."
  }
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [list [$gate getName] [$net getName] [$inst getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock gates set aside"
