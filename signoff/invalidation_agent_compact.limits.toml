# The specification's limits for release 1.5, the compact derivative of the low-power grade.
# Equal to those of release 1.4, in an outline of four fifths of its area, with its ports and pin order.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

# Power as for releases 1.2 to 1.4: the sustained workload run, whole, in func at the typical corner
[power]
workload = "test=workload"
mode = "func"
corner = "TT"
from_ns = 0

# The specification's analysis powers at 900 MHz, times 10/9 for the access rate at 1.0 GHz
[power.macro_mw]
fakeram_256x64 = 1.333
fakeram7_64x256 = 1.333
fakeram7_64x28 = 0.333
fakeram7_256x32 = 0.667
fakeram_256x128 = 2.222

# Core clock: 1.0 GHz in the functional and MBIST modes, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# IOMMU ports: adjacent neighbour, 40% of the period outside
[[timing.port]]
name = "iommu_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Root-port ports: 50% outside
[[timing.port]]
name = "rp_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Register port: 50% of cfg_clk outside
[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained workload: one message out and one completion in every four cycles
[[goal]]
figure = "bench_cycles_per_message"
max = 4.0

[[goal]]
figure = "bench_cycles_per_completion"
max = 4.0

# March C- over every word of all 14 macros in under 30,000 cycles
[[goal]]
figure = "bench_bist_cycles"
max = 29999

# The compact slot: four fifths of the 41,293.5 um2 die of releases 1.0 to 1.4, width 1.6 times height
[[goal]]
figure = "die_area_um2"
min = 32950
max = 33150

# The ports of release 1.4, and its pins in the same order on the same edges
[frozen]
start = "build/lp/final/invalidation_agent.def"
keep = ["ports", "pin_order"]

# Power on the sustained workload at 1.0 GHz: the goals of release 1.4, which measured 35.8 mW, 2.14 mW of it in flip-flops
[[goal]]
figure = "power_mw"
max = 44.0

[[goal]]
figure = "sequential_power_mw"
max = 5.5

# The whole workload run, of unchanged cycle counts: 18,443 ns in releases 1.2 to 1.4
[[goal]]
figure = "workload_ns"
min = 18400
max = 18500
