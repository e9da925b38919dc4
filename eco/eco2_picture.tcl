# the changed area of an ECO 2 layout, with the spare cells that the ECO used
# and the changed nets marked

source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set channel [open $::env(ECO_USED_SPARES)]
foreach name [split [string trim [read $channel]] "\n"] {
  select -type Inst -name $name -highlight 0
}
close $channel
set channel [open $::env(ECO_CHANGED_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  select -type Net -name $name -highlight 1
}
close $channel

# the viewer in GUI mode takes an area and a resolution
lassign $::env(ECO_AREA) left bottom right top
set layers [list -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false}]
save_image -area [list $left $bottom $right $top] -resolution [expr { ($right - $left) / $::env(FLOW_IMAGE_WIDTH) }] \
  {*}$layers $::env(FLOW_IMAGE)
