if { [info exists ::env(ROUTE_TOOL_TCL)] } {
  source $::env(ROUTE_TOOL_TCL)
}

# fillers and decaps go in before detailed routing, so that the router sees
# their M1 obstructions
filler_placement $::env(FILL_CELLS)
check_placement
