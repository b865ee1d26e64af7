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

# Macro clock pins
# The builder would put the SRAMs on a tree of their own and clock them
# about 150 ps before the registers that they talk to. Their clock pins are
# taken off the clock here and hung on the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins set aside"
