# ============================================================================
# apb_region.tcl -- pclk registers kept beside the APB pins
# ============================================================================

# Every register, latch and clock gate that pclk reaches, also through a
# clock gate, joins one region beside the APB pins. Without it the placer
# drew the APB data registers up to 180 um north to the register file.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set sinks {}
set nets [list [$block findNet pclk]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $sinks $inst] >= 0} {
      continue
    }
    lappend sinks $inst
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set out [$inst findITerm GCLK]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}

lassign $::env(APB_REGION) x0 y0 x1 y1
set region [odb::dbRegion_create $block apb_pclk]
$region setRegionType $::env(APB_REGION_TYPE)
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region apb_pclk]
foreach inst $sinks {
  $group addInst $inst
}
puts "Placement: [llength $sinks] pclk sinks in region ($x0 $y0) ($x1 $y1), $::env(APB_REGION_TYPE)"
