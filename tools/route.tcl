# laypnr keeps a net to the layers of set_routing_layers -clock in global
# routing only, and its detailed router took the trunk onto M7, where the
# trunk rule has no width. set_net_routing holds the trunk nets, those with
# the trunk rule, to their layers in both routers.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers $::env(CTS_TRUNK_LAYERS) [get_nets $trunk_nets]
report_net_routing
