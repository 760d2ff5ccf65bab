# Sign-off of the invalidation agent, one flat level.
include = "signoff/invalidation_agent.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/invalidation_agent.v"
def = "build/final/invalidation_agent.def"
gds = "build/final/invalidation_agent.gds"

# SRAM macros: the kit's views with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Clock and reset ports get the same neighbour driver in use; in shift every
# port is held to 40% of the 10 ns period outside, as shift.sdc sets
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Coverage
[[coverage.exclude]]
module = "completion_matcher"
text = ["default: begin"]
reason = "with 32 match lanes the full-row schedule selects the slot, operation A or operation B in every position and never falls through to idle"
