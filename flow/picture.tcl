source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -width $::env(FLOW_IMAGE_WIDTH) \
  -display_option {Layers/M1 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
  $::env(FLOW_IMAGE)
