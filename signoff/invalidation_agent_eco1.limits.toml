# The specification's limits for the invalidation agent, for the configuration of its first ECO.
# They equal those of the block as released.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

[power.macro_mw]
fakeram_256x64 = 1.2
fakeram7_64x256 = 1.2
fakeram7_64x28 = 0.3
fakeram7_256x32 = 0.6
fakeram_256x128 = 2.0

# Core clock: 900 MHz in the functional and MBIST modes, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.111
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

# Outline fixed at RTL freeze: 52% utilization of the frozen netlist, width 1.6 times height,
# die 257.0 x 160.7 um
[[goal]]
figure = "die_area_um2"
min = 41200
max = 41400
