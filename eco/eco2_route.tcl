# route the changed connections of ECO 2 on M2 to M4 in a session of their
# own, in which every other shape of the layout is a blockage

source $::env(ECO_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTING_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    utl::error FLW 201 "net [$net getName] has fewer than two pins to route"
  }
}

# global routing
set_global_routing_layer_adjustment M2-M4 0.25
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -allow_congestion -verbose

# detailed routing
set_thread_count $::env(ECO_THREADS)
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(ECO_ROUTED_DEF).drc.rpt \
  -droute_end_iter 64 -verbose 1

write_def $::env(ECO_ROUTED_DEF)
