include = ["signoff/imola_cqs.limits.toml", "signoff/implementation.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/imola_cqs/synth/imola_cqs.v"
def = "build/imola_cqs/flow/results/asap7/imola_cqs/base/6_final.def"
gds = "build/imola_cqs/flow/results/asap7/imola_cqs/base/6_final.gds"

# the core period of the grade, in ps, for constraints/imola_cqs.sdc
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/imola_cqs.sdc"]
vars = { CORE_PERIOD = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
