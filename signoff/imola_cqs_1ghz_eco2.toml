include = ["signoff/imola_cqs_1ghz.limits.toml", "signoff/implementation.toml", "signoff/power_sources.toml"]
design = "build/imola_cqs_1ghz_eco2/design.json"

[files]
synth = "build/imola_cqs_1ghz_eco2/synth/imola_cqs.v"
def = "build/imola_cqs_1ghz_eco2/flow/results/asap7/imola_cqs/base/6_final.def"
gds = "build/imola_cqs_1ghz_eco2/flow/results/asap7/imola_cqs/base/6_final.gds"

# functional ECO 2 as a metal-only change on the ECO 1 database of the
# 1 GHz grade
[frozen]
start = "build/imola_cqs_1ghz_eco1/flow/results/asap7/imola_cqs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "Pad"]
# nets that gain or lose a via onto a cell pin (make eco2-pin-vias)
except = ["_5895_", "eco2_high_0", "eco2_high_1", "eco2_high_2", "eco2_low_3", "eco2_low_4", "eco2_scan_0", "eco2_scan_1", "eco2_version_1", "net1198", "net1199", "net1241", "net1242", "net6514", "spare_56_low", "spare_57_low", "spare_64_low", "u_ingress._0033_", "u_regs._0167_", "u_regs._0183_", "u_regs._0560_"]
reason = "a respin of the grade may change only the masks of V1 to V3 and M2 to M4, so every cell, fill included, keeps its master and place and the cell layer M1, V4 and every layer above it keep their shapes; the change is built from the spare cells and tie nets placed in the base layers. The nets under except gain or lose a V1 via onto a cell pin, whose M1 plate lies inside the pin, so that the M1 mask is unchanged although the check counts the via on M1"

# the core period of the grade, in ps, for constraints/imola_cqs.sdc
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/imola_cqs.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the ECO's own bounds
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
