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
  "_070914_", "_073450_", "_077347_", "_079292_", "_079304_", "_079305_", "_079316_", "_079319_",
  "_079326_", "_079335_", "_079339_", "_085381_", "_085382_", "_085385_", "_085387_", "_085388_",
  "_085390_", "_085392_", "_085393_", "_085394_", "_085397_", "_085398_", "_085400_", "_085402_",
  "_085405_", "_085407_", "_085408_", "_085410_", "_085411_", "_085413_", "_090665_", "_090666_",
  "_090667_", "_090668_", "_090669_", "_090670_", "_090671_", "_090673_", "_090674_", "_090726_",
  "_090727_", "_095163_", "_095164_", "_096592_", "rebuffer2415"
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
