# Sign-off of the invalidation agent, one flat level.
include = ["signoff/invalidation_agent.limits.toml", "signoff/invalidation_agent_common.toml"]
design = "design.json"
patience = 3

# Modes at 900 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout flow's build folder; -D build=build/NAME judges another one
[vars]
build = "build/flow"

[files]
synth = "$build/synth/invalidation_agent.v"
def = "$build/final/invalidation_agent.def"
gds = "$build/final/invalidation_agent.gds"

# Hand-off views, written by make handoff and copied into views/ by make handoff-views
[[rebuilt]]
committed = "views/invalidation_agent.lef"
built = "build/handoff/invalidation_agent.lef"

[[rebuilt]]
committed = "views/invalidation_agent_*.lib"
built = "build/handoff/invalidation_agent_*.lib"
