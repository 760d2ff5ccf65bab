# Sign-off of release 1.4, the low-power grade: the grade's function with its register and macro clocks
# gated, laid out anew in the grade's slot
include = ["signoff/invalidation_agent_1ghz_lp.limits.toml", "signoff/invalidation_agent_common.toml"]
design = "$build/design.json"
patience = 3

# Modes at 1.0 GHz
[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/1ghz/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The low-power grade's build folder
[vars]
build = "build/lp"

[files]
synth = "$build/synth/invalidation_agent.v"
def = "$build/final/invalidation_agent.def"
gds = "$build/final/invalidation_agent.gds"

# Hand-off views of 1.4, written by make lp-handoff and copied into views/release-1.4 by make lp-views
[[rebuilt]]
committed = "views/release-1.4/invalidation_agent.lef"
built = "build/handoff_lp/invalidation_agent.lef"

[[rebuilt]]
committed = "views/release-1.4/invalidation_agent_*.lib"
built = "build/handoff_lp/invalidation_agent_*.lib"
