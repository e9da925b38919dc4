source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set layers [list -display_option {Layers/M1 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false}]

# Marked cells need the viewer in GUI mode, where save_image fails on a width
# alone, so the die is drawn as an area at the resolution that gives the width.
if { [info exists ::env(FLOW_HIGHLIGHT)] } {
  select -type Inst -name $::env(FLOW_HIGHLIGHT) -highlight 0
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set area [list [expr { [$die xMin] / $dbu }] [expr { [$die yMin] / $dbu }] \
    [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]]
  save_image -area $area -resolution [expr { [$die dx] / $dbu / $::env(FLOW_IMAGE_WIDTH) }] {*}$layers $::env(FLOW_IMAGE)
} else {
  save_image -width $::env(FLOW_IMAGE_WIDTH) {*}$layers $::env(FLOW_IMAGE)
}
