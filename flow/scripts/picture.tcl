# ============================================================================
# picture.tcl -- small picture of the placed layout
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, pins and cell density, without the power grid and the blockages
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Misc/Instances/Names" false
  "Misc/Scale bar" true
  "Heat Maps/Placement Density" true
  "Blockages/Routing" false
  "Tracks/Pref" false
  "Tracks/Non Pref" false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
