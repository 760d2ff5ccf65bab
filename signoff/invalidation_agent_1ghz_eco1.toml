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

# The grade's routed layout stays as built but for the nets of the edit. They are routed on M2 and M3
# through V1 and V2 alone, so every other routing and via layer is held.
[frozen]
start = "build/grade/final/invalidation_agent.def"
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 changes the grade in M1 to M3 and V1 and V2 alone: its nets are routed on M2 and M3, and each via to a cell's pin marks M1 and V1 (the GDS comparison holds M1 unchanged at mask level)"

# The size of the change
[[goal]]
figure = "nets_rerouted"

# Hand-off views of 1.3, written by make grade-eco-handoff and copied into views/release-1.3 by make grade-eco-views
[[rebuilt]]
committed = "views/release-1.3/invalidation_agent.lef"
built = "build/handoff_grade_eco1/invalidation_agent.lef"

[[rebuilt]]
committed = "views/release-1.3/invalidation_agent_*.lib"
built = "build/handoff_grade_eco1/invalidation_agent_*.lib"
