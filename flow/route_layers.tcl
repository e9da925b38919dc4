# trunk and upper tree levels stay on the trunk layers
set_routing_layers -clock $::env(CTS_TRUNK_LAYERS)
if { [info exists ::env(ROUTE_TOOL_TCL)] } {
  source $::env(ROUTE_TOOL_TCL)
}

source $::env(FLOW_DIR)/hold_repair.tcl
