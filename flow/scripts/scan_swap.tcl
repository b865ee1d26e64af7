# ============================================================================
# scan_swap.tcl -- plain flops replaced by their scan twins
# ============================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNx1 becomes SDFHx1 and DFFLQNx2 becomes SDFLx2, in the same Vt. The
# twins add SE and SI and keep D, CLK and QN, so the instance is rebuilt
# under its own name rather than swapped in place.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {![regexp {^(DFF|DHL|DLL)} $cell]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $cell -> edge drive flavour]} {
    lappend unscanned "$name $cell"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}${flavour}]
  if {$twin eq "NULL"} {
    lappend unscanned "$name $cell"
    continue
  }

  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flops replaced by scan flops."
foreach entry $unscanned {
  utl::info FLW 902 "Scan swap: left out, no scan twin: $entry"
}
