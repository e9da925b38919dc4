include = ["signoff/imola_cqs.limits.toml", "signoff/implementation.toml", "signoff/power_sources.toml"]
design = "build/imola_cqs_eco2/design.json"

[files]
synth = "build/imola_cqs_eco2/synth/imola_cqs.v"
def = "build/imola_cqs_eco2/flow/results/asap7/imola_cqs/base/6_final.def"
gds = "build/imola_cqs_eco2/flow/results/asap7/imola_cqs/base/6_final.gds"

# functional ECO 2 as a metal-only change on the ECO 1 database of the
# 850 MHz grade
[frozen]
start = "build/imola_cqs_eco1/flow/results/asap7/imola_cqs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "Pad"]
# nets that gain or lose a via onto a cell pin (make eco2-pin-vias)
except = ["_3140_", "_5811_", "eco2_high_0", "eco2_high_1", "eco2_high_2", "eco2_high_3", "eco2_high_4", "eco2_low_5", "eco2_scan_0", "eco2_scan_1", "eco2_version_1", "net1481", "net4864", "net5475", "spare_49_low", "spare_58_low", "spare_64_low", "u_ingress._0032_", "u_regs._0160_", "u_regs._0171_", "u_regs._0578_"]
reason = "a respin of the grade may change only the masks of V1 to V3 and M2 to M4, so every cell, fill included, keeps its master and place and the cell layer M1, V4 and every layer above it keep their shapes; the change is built from the spare cells and tie nets placed in the base layers. The nets under except gain or lose a V1 via onto a cell pin, whose M1 plate lies inside the pin, so that the M1 mask is unchanged although the check counts the via on M1"

# ECO 2 takes CQE dword 2 out of the completion check, so the patched RTL
# reads no bit of it
[[allow]]
what = "unread_input"
names = ["cpl_data[64]", "cpl_data[65]", "cpl_data[66]", "cpl_data[67]", "cpl_data[68]", "cpl_data[69]", "cpl_data[70]", "cpl_data[71]",
         "cpl_data[72]", "cpl_data[73]", "cpl_data[74]", "cpl_data[75]", "cpl_data[76]", "cpl_data[77]", "cpl_data[78]", "cpl_data[79]",
         "cpl_data[80]", "cpl_data[81]", "cpl_data[82]", "cpl_data[83]", "cpl_data[84]", "cpl_data[85]", "cpl_data[86]", "cpl_data[87]",
         "cpl_data[88]", "cpl_data[89]", "cpl_data[90]", "cpl_data[91]", "cpl_data[92]", "cpl_data[93]", "cpl_data[94]", "cpl_data[95]"]
reason = "dword 2 of the completion word carries the SQ head pointer and SQ identifier, which the capsule builder replaces with its own stamps; from ECO 2 no completion is dropped on it"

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
