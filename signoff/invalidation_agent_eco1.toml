# Sign-off of release 1.1, the ECO on the routed layout of release 1.0
include = ["signoff/invalidation_agent_eco1.limits.toml", "signoff/invalidation_agent_common.toml"]
design = "build/eco1/design.json"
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

# The ECO's build folder, and that of the 1.0 layout it starts from
[vars]
build = "build/eco1"
start = "build/flow"

# The netlist of the patched copy's synthesis is the reference for equivalence.
[files]
synth = "$build/resynth/invalidation_agent.v"
def = "$build/final/invalidation_agent.def"
gds = "$build/final/invalidation_agent.gds"

# The 1.0 layout stays in place: ports, pins, their order, the outline and every cell's place.
[frozen]
start = "$start/final/invalidation_agent.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_073677_", "_073678_", "_073679_", "_078089_", "_078102_", "_078129_", "_078150_", "_078158_", "_078159_",
  "_078160_", "_078161_", "_078162_", "_078163_", "_078164_", "_078165_", "_078166_", "_078167_", "_078168_",
  "_078169_", "_078170_", "_078171_", "_078172_", "_078535_", "_078546_", "_078553_", "_078677_", "_078721_",
  "_078722_", "_082910_", "_082911_", "_082912_", "_082913_", "_082914_", "_083035_", "_083045_", "_083087_",
  "_083246_", "_083545_", "_083549_", "_083955_", "_087960_", "_088282_", "_088409_", "_088530_", "_088559_",
  "_088560_", "_092882_", "_093315_", "_093316_", "_096125_", "_096248_", "rebuffer2401", "rebuffer2408",
  "rebuffer2409", "rebuffer4997"
]
reason = "the logic that the patch left without a load is swept: the old gate term of iommu_cmd_ready and the part of the read value's bit 0 that no other register reads (the ECO stage lists them in its build folder as eco_swept.txt)"

# The ECO's own targets: no cell of 1.0 moved, and the size of the change recorded
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# Hand-off views of 1.1, written by make eco-handoff and copied into views/release-1.1 by make eco-views
[[rebuilt]]
committed = "views/release-1.1/invalidation_agent.lef"
built = "build/handoff_eco1/invalidation_agent.lef"

[[rebuilt]]
committed = "views/release-1.1/invalidation_agent_*.lib"
built = "build/handoff_eco1/invalidation_agent_*.lib"
