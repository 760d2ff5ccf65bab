# Sign-off of release 1.2, the 1.0 GHz grade laid out anew in the slot of release 1.1
include = ["signoff/invalidation_agent_1ghz.limits.toml", "signoff/invalidation_agent_common.toml"]
design = "build/grade/design.json"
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

# The grade's build folder
[vars]
build = "build/grade"

[files]
synth = "$build/synth/invalidation_agent.v"
def = "$build/final/invalidation_agent.def"
gds = "$build/final/invalidation_agent.gds"

# Hand-off views of the grade, written by make grade-handoff and copied into views/release-1.2 by make grade-views
[[rebuilt]]
committed = "views/release-1.2/invalidation_agent.lef"
built = "build/handoff_grade/invalidation_agent.lef"

[[rebuilt]]
committed = "views/release-1.2/invalidation_agent_*.lib"
built = "build/handoff_grade/invalidation_agent_*.lib"
