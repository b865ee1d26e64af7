# ============================================================================
# picture.tcl -- small picture of the placed or routed layout
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, pins and either the cell density or the signal wires, without
# the power grid and the blockages
set density [expr {$::env(PICTURE_DENSITY) ? "true" : "false"}]
set options {}
foreach {control value} [list \
  "Nets/Power" false \
  "Nets/Ground" false \
  "Misc/Instances/Names" false \
  "Misc/Scale bar" true \
  "Heat Maps/Placement Density" $density \
  "Blockages/Routing" false \
  "Tracks/Pref" false \
  "Tracks/Non Pref" false \
] {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
