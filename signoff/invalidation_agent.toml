# Sign-off of the invalidation agent, one flat level.
include = ["signoff/invalidation_agent.limits.toml", "signoff/invalidation_agent_common.toml"]
design = "design.json"
patience = 3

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
