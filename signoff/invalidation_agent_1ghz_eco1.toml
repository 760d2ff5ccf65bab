# Sign-off of release 1.3, a revision of the 1.0 GHz grade made in metal and vias alone
include = ["signoff/invalidation_agent_1ghz_eco1.limits.toml", "signoff/invalidation_agent_common.toml"]
design = "build/grade_eco1/design.json"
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

# The revision's build folder
[vars]
build = "build/grade_eco1"

# The netlist of the patched copy's synthesis is the reference for equivalence.
[files]
synth = "$build/resynth/invalidation_agent.v"
def = "$build/final/invalidation_agent.def"
gds = "$build/final/invalidation_agent.gds"

