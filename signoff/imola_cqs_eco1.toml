include = ["signoff/imola_cqs.limits.toml", "signoff/implementation.toml", "signoff/power_sources.toml"]
design = "build/imola_cqs_eco1/design.json"

[files]
synth = "build/imola_cqs_eco1/synth/imola_cqs.v"
def = "build/imola_cqs_eco1/flow/results/asap7/imola_cqs/base/6_final.def"
gds = "build/imola_cqs_eco1/flow/results/asap7/imola_cqs/base/6_final.gds"

# functional ECO 1 on the routed database of the 850 MHz grade
[frozen]
start = "build/imola_cqs/flow/results/asap7/imola_cqs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the chip keeps the released grade's floorplan, pins and clock tree, so the change is made by adding cells and rerouting their nets only"

# the core period of the grade, in ps, for constraints/imola_cqs.sdc
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/imola_cqs.sdc"]
vars = { CORE_PERIOD = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the ECO's own bounds
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 300
