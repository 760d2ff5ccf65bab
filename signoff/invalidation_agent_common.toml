# Settings that every release shares: macros, ports, crossings, coverage and supply feeds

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

# scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Reserved bits of the port words
[[allow]]
what = "constant_output"
names = ["iommu_cpl_data[10]", "iommu_cpl_data[11]", "iommu_cpl_data[12]", "iommu_cpl_data[13]", "iommu_cpl_data[14]", "iommu_cpl_data[15]", "iommu_cpl_data[16]", "iommu_cpl_data[17]", "iommu_cpl_data[18]", "iommu_cpl_data[19]", "iommu_cpl_data[20]", "iommu_cpl_data[21]", "iommu_cpl_data[22]", "iommu_cpl_data[23]", "iommu_cpl_data[24]", "iommu_cpl_data[25]", "iommu_cpl_data[26]", "iommu_cpl_data[27]", "iommu_cpl_data[28]", "iommu_cpl_data[29]", "iommu_cpl_data[30]", "iommu_cpl_data[31]"]
reason = "bits 31:10 of the IOMMU completion word are zero (Interface, IOMMU completion word)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 23, the widest being TIMEOUT (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["iommu_snoop_data[27]", "iommu_snoop_data[28]", "iommu_snoop_data[29]", "iommu_snoop_data[30]", "iommu_snoop_data[31]"]
reason = "bits 31:27 of the snoop word are reserved and ignored (Interface, Snoop word)"

[[allow]]
what = "unread_input"
names = ["rp_cpl_data[51]", "rp_cpl_data[52]", "rp_cpl_data[53]", "rp_cpl_data[54]", "rp_cpl_data[55]", "rp_cpl_data[56]", "rp_cpl_data[57]", "rp_cpl_data[58]", "rp_cpl_data[59]", "rp_cpl_data[60]", "rp_cpl_data[61]", "rp_cpl_data[62]", "rp_cpl_data[63]"]
reason = "bits 63:51 of the root-port completion word are reserved and ignored (Interface, Root-port completion word)"

# Clock and reset ports get the same neighbour driver in use; in shift every
# port is held to 40% of the 10 ns period outside, as shift.sdc sets
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"

# Scan ports in use: held by test_mode and scan_en at 0, timed on clk with half the period outside
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.core_busy", "u_register_port.core_ack"]
reason = "the levels of the four-phase register handshake, each through a two-flop synchronizer into the other domain (Plan, Timing budget)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
to = ["u_core_reset.u_reset_sync.u_stage1", "u_core_reset.u_reset_sync.u_stage2", "u_cfg_reset.u_reset_sync.u_stage1", "u_cfg_reset.u_reset_sync.u_stage2"]
reason = "asynchronous assertion into each domain's reset synchronizer, released two edges later"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "cfg_rst_n"]
to = ["u_core_reset.hard_stage", "u_core_reset.reset_stage", "u_cfg_reset.reset_stage"]
reason = "asynchronous assertion through the reset synchronizer's second flop, whose set pin takes the reset and whose output passes the test-mode mux at test_mode 0: hard_stage and reset_stage capture it and hard_reset and reset register it again, a two-flop synchronizer for the assertion each; the release reaches them only through the synchronizer, two edges after the reset rises"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_n", "cfg_rst_n"]
to = ["u_core_reset.hard_stage", "u_core_reset.reset_stage", "u_cfg_reset.reset_stage"]
reason = "in scan test test_mode bypasses the reset synchronizer and the tester drives the reset directly: hard_stage and reset_stage capture both of its edges and hard_reset and reset register them again"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_addr", "u_register_port.held_wdata"]
reason = "the request's write flag, address and data are held in the cfg_clk domain while the request level is high, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "read data is held in the clk domain from the access's end until the acknowledge falls, and the register port takes it on the synchronized acknowledge"

# Coverage
[[coverage.exclude]]
module = "completion_matcher"
text = ["default: begin"]
reason = "with 32 match lanes the full-row schedule selects the slot, operation A or operation B in every position and never falls through to idle"

# Supply feed points for the drop analysis, generated by python3 flow/power_sources.py on the final DEF
# The die's bumps stand on a 50 um grid per supply, power and ground columns alternating every 25 um and
# centred on the block. Each 16 um pad touches every M9 strap of its net beneath it, three points a strap.
[power]
sources.VDD = [
  ["M9", 21.380, 24.325],
  ["M9", 21.380, 30.325],
  ["M9", 21.380, 36.325],
  ["M9", 24.980, 24.325],
  ["M9", 24.980, 30.325],
  ["M9", 24.980, 36.325],
  ["M9", 28.580, 24.325],
  ["M9", 28.580, 30.325],
  ["M9", 28.580, 36.325],
  ["M9", 32.180, 24.325],
  ["M9", 32.180, 30.325],
  ["M9", 32.180, 36.325],
  ["M9", 35.780, 24.325],
  ["M9", 35.780, 30.325],
  ["M9", 35.780, 36.325],
  ["M9", 21.380, 74.325],
  ["M9", 21.380, 80.325],
  ["M9", 21.380, 86.325],
  ["M9", 24.980, 74.325],
  ["M9", 24.980, 80.325],
  ["M9", 24.980, 86.325],
  ["M9", 28.580, 74.325],
  ["M9", 28.580, 80.325],
  ["M9", 28.580, 86.325],
  ["M9", 32.180, 74.325],
  ["M9", 32.180, 80.325],
  ["M9", 32.180, 86.325],
  ["M9", 35.780, 74.325],
  ["M9", 35.780, 80.325],
  ["M9", 35.780, 86.325],
  ["M9", 21.380, 124.325],
  ["M9", 21.380, 130.325],
  ["M9", 21.380, 136.325],
  ["M9", 24.980, 124.325],
  ["M9", 24.980, 130.325],
  ["M9", 24.980, 136.325],
  ["M9", 28.580, 124.325],
  ["M9", 28.580, 130.325],
  ["M9", 28.580, 136.325],
  ["M9", 32.180, 124.325],
  ["M9", 32.180, 130.325],
  ["M9", 32.180, 136.325],
  ["M9", 35.780, 124.325],
  ["M9", 35.780, 130.325],
  ["M9", 35.780, 136.325],
  ["M9", 71.780, 24.325],
  ["M9", 71.780, 30.325],
  ["M9", 71.780, 36.325],
  ["M9", 75.380, 24.325],
  ["M9", 75.380, 30.325],
  ["M9", 75.380, 36.325],
  ["M9", 78.980, 24.325],
  ["M9", 78.980, 30.325],
  ["M9", 78.980, 36.325],
  ["M9", 82.580, 24.325],
  ["M9", 82.580, 30.325],
  ["M9", 82.580, 36.325],
  ["M9", 86.180, 24.325],
  ["M9", 86.180, 30.325],
  ["M9", 86.180, 36.325],
  ["M9", 71.780, 74.325],
  ["M9", 71.780, 80.325],
  ["M9", 71.780, 86.325],
  ["M9", 75.380, 74.325],
  ["M9", 75.380, 80.325],
  ["M9", 75.380, 86.325],
  ["M9", 78.980, 74.325],
  ["M9", 78.980, 80.325],
  ["M9", 78.980, 86.325],
  ["M9", 82.580, 74.325],
  ["M9", 82.580, 80.325],
  ["M9", 82.580, 86.325],
  ["M9", 86.180, 74.325],
  ["M9", 86.180, 80.325],
  ["M9", 86.180, 86.325],
  ["M9", 71.780, 124.325],
  ["M9", 71.780, 130.325],
  ["M9", 71.780, 136.325],
  ["M9", 75.380, 124.325],
  ["M9", 75.380, 130.325],
  ["M9", 75.380, 136.325],
  ["M9", 78.980, 124.325],
  ["M9", 78.980, 130.325],
  ["M9", 78.980, 136.325],
  ["M9", 82.580, 124.325],
  ["M9", 82.580, 130.325],
  ["M9", 82.580, 136.325],
  ["M9", 86.180, 124.325],
  ["M9", 86.180, 130.325],
  ["M9", 86.180, 136.325],
  ["M9", 122.180, 24.325],
  ["M9", 122.180, 30.325],
  ["M9", 122.180, 36.325],
  ["M9", 125.780, 24.325],
  ["M9", 125.780, 30.325],
  ["M9", 125.780, 36.325],
  ["M9", 129.380, 24.325],
  ["M9", 129.380, 30.325],
  ["M9", 129.380, 36.325],
  ["M9", 132.980, 24.325],
  ["M9", 132.980, 30.325],
  ["M9", 132.980, 36.325],
  ["M9", 122.180, 74.325],
  ["M9", 122.180, 80.325],
  ["M9", 122.180, 86.325],
  ["M9", 125.780, 74.325],
  ["M9", 125.780, 80.325],
  ["M9", 125.780, 86.325],
  ["M9", 129.380, 74.325],
  ["M9", 129.380, 80.325],
  ["M9", 129.380, 86.325],
  ["M9", 132.980, 74.325],
  ["M9", 132.980, 80.325],
  ["M9", 132.980, 86.325],
  ["M9", 122.180, 124.325],
  ["M9", 122.180, 130.325],
  ["M9", 122.180, 136.325],
  ["M9", 125.780, 124.325],
  ["M9", 125.780, 130.325],
  ["M9", 125.780, 136.325],
  ["M9", 129.380, 124.325],
  ["M9", 129.380, 130.325],
  ["M9", 129.380, 136.325],
  ["M9", 132.980, 124.325],
  ["M9", 132.980, 130.325],
  ["M9", 132.980, 136.325],
  ["M9", 172.580, 24.325],
  ["M9", 172.580, 30.325],
  ["M9", 172.580, 36.325],
  ["M9", 176.180, 24.325],
  ["M9", 176.180, 30.325],
  ["M9", 176.180, 36.325],
  ["M9", 179.780, 24.325],
  ["M9", 179.780, 30.325],
  ["M9", 179.780, 36.325],
  ["M9", 183.380, 24.325],
  ["M9", 183.380, 30.325],
  ["M9", 183.380, 36.325],
  ["M9", 172.580, 74.325],
  ["M9", 172.580, 80.325],
  ["M9", 172.580, 86.325],
  ["M9", 176.180, 74.325],
  ["M9", 176.180, 80.325],
  ["M9", 176.180, 86.325],
  ["M9", 179.780, 74.325],
  ["M9", 179.780, 80.325],
  ["M9", 179.780, 86.325],
  ["M9", 183.380, 74.325],
  ["M9", 183.380, 80.325],
  ["M9", 183.380, 86.325],
  ["M9", 172.580, 124.325],
  ["M9", 172.580, 130.325],
  ["M9", 172.580, 136.325],
  ["M9", 176.180, 124.325],
  ["M9", 176.180, 130.325],
  ["M9", 176.180, 136.325],
  ["M9", 179.780, 124.325],
  ["M9", 179.780, 130.325],
  ["M9", 179.780, 136.325],
  ["M9", 183.380, 124.325],
  ["M9", 183.380, 130.325],
  ["M9", 183.380, 136.325],
  ["M9", 222.980, 24.325],
  ["M9", 222.980, 30.325],
  ["M9", 222.980, 36.325],
  ["M9", 226.580, 24.325],
  ["M9", 226.580, 30.325],
  ["M9", 226.580, 36.325],
  ["M9", 230.180, 24.325],
  ["M9", 230.180, 30.325],
  ["M9", 230.180, 36.325],
  ["M9", 233.780, 24.325],
  ["M9", 233.780, 30.325],
  ["M9", 233.780, 36.325],
  ["M9", 222.980, 74.325],
  ["M9", 222.980, 80.325],
  ["M9", 222.980, 86.325],
  ["M9", 226.580, 74.325],
  ["M9", 226.580, 80.325],
  ["M9", 226.580, 86.325],
  ["M9", 230.180, 74.325],
  ["M9", 230.180, 80.325],
  ["M9", 230.180, 86.325],
  ["M9", 233.780, 74.325],
  ["M9", 233.780, 80.325],
  ["M9", 233.780, 86.325],
  ["M9", 222.980, 124.325],
  ["M9", 222.980, 130.325],
  ["M9", 222.980, 136.325],
  ["M9", 226.580, 124.325],
  ["M9", 226.580, 130.325],
  ["M9", 226.580, 136.325],
  ["M9", 230.180, 124.325],
  ["M9", 230.180, 130.325],
  ["M9", 230.180, 136.325],
  ["M9", 233.780, 124.325],
  ["M9", 233.780, 130.325],
  ["M9", 233.780, 136.325]
]
sources.VSS = [
  ["M9", 1.580, 24.325],
  ["M9", 1.580, 30.325],
  ["M9", 1.580, 36.325],
  ["M9", 5.180, 24.325],
  ["M9", 5.180, 30.325],
  ["M9", 5.180, 36.325],
  ["M9", 8.780, 24.325],
  ["M9", 8.780, 30.325],
  ["M9", 8.780, 36.325],
  ["M9", 1.580, 74.325],
  ["M9", 1.580, 80.325],
  ["M9", 1.580, 86.325],
  ["M9", 5.180, 74.325],
  ["M9", 5.180, 80.325],
  ["M9", 5.180, 86.325],
  ["M9", 8.780, 74.325],
  ["M9", 8.780, 80.325],
  ["M9", 8.780, 86.325],
  ["M9", 1.580, 124.325],
  ["M9", 1.580, 130.325],
  ["M9", 1.580, 136.325],
  ["M9", 5.180, 124.325],
  ["M9", 5.180, 130.325],
  ["M9", 5.180, 136.325],
  ["M9", 8.780, 124.325],
  ["M9", 8.780, 130.325],
  ["M9", 8.780, 136.325],
  ["M9", 48.380, 24.325],
  ["M9", 48.380, 30.325],
  ["M9", 48.380, 36.325],
  ["M9", 51.980, 24.325],
  ["M9", 51.980, 30.325],
  ["M9", 51.980, 36.325],
  ["M9", 55.580, 24.325],
  ["M9", 55.580, 30.325],
  ["M9", 55.580, 36.325],
  ["M9", 59.180, 24.325],
  ["M9", 59.180, 30.325],
  ["M9", 59.180, 36.325],
  ["M9", 48.380, 74.325],
  ["M9", 48.380, 80.325],
  ["M9", 48.380, 86.325],
  ["M9", 51.980, 74.325],
  ["M9", 51.980, 80.325],
  ["M9", 51.980, 86.325],
  ["M9", 55.580, 74.325],
  ["M9", 55.580, 80.325],
  ["M9", 55.580, 86.325],
  ["M9", 59.180, 74.325],
  ["M9", 59.180, 80.325],
  ["M9", 59.180, 86.325],
  ["M9", 48.380, 124.325],
  ["M9", 48.380, 130.325],
  ["M9", 48.380, 136.325],
  ["M9", 51.980, 124.325],
  ["M9", 51.980, 130.325],
  ["M9", 51.980, 136.325],
  ["M9", 55.580, 124.325],
  ["M9", 55.580, 130.325],
  ["M9", 55.580, 136.325],
  ["M9", 59.180, 124.325],
  ["M9", 59.180, 130.325],
  ["M9", 59.180, 136.325],
  ["M9", 98.780, 24.325],
  ["M9", 98.780, 30.325],
  ["M9", 98.780, 36.325],
  ["M9", 102.380, 24.325],
  ["M9", 102.380, 30.325],
  ["M9", 102.380, 36.325],
  ["M9", 105.980, 24.325],
  ["M9", 105.980, 30.325],
  ["M9", 105.980, 36.325],
  ["M9", 109.580, 24.325],
  ["M9", 109.580, 30.325],
  ["M9", 109.580, 36.325],
  ["M9", 98.780, 74.325],
  ["M9", 98.780, 80.325],
  ["M9", 98.780, 86.325],
  ["M9", 102.380, 74.325],
  ["M9", 102.380, 80.325],
  ["M9", 102.380, 86.325],
  ["M9", 105.980, 74.325],
  ["M9", 105.980, 80.325],
  ["M9", 105.980, 86.325],
  ["M9", 109.580, 74.325],
  ["M9", 109.580, 80.325],
  ["M9", 109.580, 86.325],
  ["M9", 98.780, 124.325],
  ["M9", 98.780, 130.325],
  ["M9", 98.780, 136.325],
  ["M9", 102.380, 124.325],
  ["M9", 102.380, 130.325],
  ["M9", 102.380, 136.325],
  ["M9", 105.980, 124.325],
  ["M9", 105.980, 130.325],
  ["M9", 105.980, 136.325],
  ["M9", 109.580, 124.325],
  ["M9", 109.580, 130.325],
  ["M9", 109.580, 136.325],
  ["M9", 145.580, 24.325],
  ["M9", 145.580, 30.325],
  ["M9", 145.580, 36.325],
  ["M9", 149.180, 24.325],
  ["M9", 149.180, 30.325],
  ["M9", 149.180, 36.325],
  ["M9", 152.780, 24.325],
  ["M9", 152.780, 30.325],
  ["M9", 152.780, 36.325],
  ["M9", 156.380, 24.325],
  ["M9", 156.380, 30.325],
  ["M9", 156.380, 36.325],
  ["M9", 159.980, 24.325],
  ["M9", 159.980, 30.325],
  ["M9", 159.980, 36.325],
  ["M9", 145.580, 74.325],
  ["M9", 145.580, 80.325],
  ["M9", 145.580, 86.325],
  ["M9", 149.180, 74.325],
  ["M9", 149.180, 80.325],
  ["M9", 149.180, 86.325],
  ["M9", 152.780, 74.325],
  ["M9", 152.780, 80.325],
  ["M9", 152.780, 86.325],
  ["M9", 156.380, 74.325],
  ["M9", 156.380, 80.325],
  ["M9", 156.380, 86.325],
  ["M9", 159.980, 74.325],
  ["M9", 159.980, 80.325],
  ["M9", 159.980, 86.325],
  ["M9", 145.580, 124.325],
  ["M9", 145.580, 130.325],
  ["M9", 145.580, 136.325],
  ["M9", 149.180, 124.325],
  ["M9", 149.180, 130.325],
  ["M9", 149.180, 136.325],
  ["M9", 152.780, 124.325],
  ["M9", 152.780, 130.325],
  ["M9", 152.780, 136.325],
  ["M9", 156.380, 124.325],
  ["M9", 156.380, 130.325],
  ["M9", 156.380, 136.325],
  ["M9", 159.980, 124.325],
  ["M9", 159.980, 130.325],
  ["M9", 159.980, 136.325],
  ["M9", 195.980, 24.325],
  ["M9", 195.980, 30.325],
  ["M9", 195.980, 36.325],
  ["M9", 199.580, 24.325],
  ["M9", 199.580, 30.325],
  ["M9", 199.580, 36.325],
  ["M9", 203.180, 24.325],
  ["M9", 203.180, 30.325],
  ["M9", 203.180, 36.325],
  ["M9", 206.780, 24.325],
  ["M9", 206.780, 30.325],
  ["M9", 206.780, 36.325],
  ["M9", 210.380, 24.325],
  ["M9", 210.380, 30.325],
  ["M9", 210.380, 36.325],
  ["M9", 195.980, 74.325],
  ["M9", 195.980, 80.325],
  ["M9", 195.980, 86.325],
  ["M9", 199.580, 74.325],
  ["M9", 199.580, 80.325],
  ["M9", 199.580, 86.325],
  ["M9", 203.180, 74.325],
  ["M9", 203.180, 80.325],
  ["M9", 203.180, 86.325],
  ["M9", 206.780, 74.325],
  ["M9", 206.780, 80.325],
  ["M9", 206.780, 86.325],
  ["M9", 210.380, 74.325],
  ["M9", 210.380, 80.325],
  ["M9", 210.380, 86.325],
  ["M9", 195.980, 124.325],
  ["M9", 195.980, 130.325],
  ["M9", 195.980, 136.325],
  ["M9", 199.580, 124.325],
  ["M9", 199.580, 130.325],
  ["M9", 199.580, 136.325],
  ["M9", 203.180, 124.325],
  ["M9", 203.180, 130.325],
  ["M9", 203.180, 136.325],
  ["M9", 206.780, 124.325],
  ["M9", 206.780, 130.325],
  ["M9", 206.780, 136.325],
  ["M9", 210.380, 124.325],
  ["M9", 210.380, 130.325],
  ["M9", 210.380, 136.325],
  ["M9", 246.380, 24.325],
  ["M9", 246.380, 30.325],
  ["M9", 246.380, 36.325],
  ["M9", 249.980, 24.325],
  ["M9", 249.980, 30.325],
  ["M9", 249.980, 36.325],
  ["M9", 253.580, 24.325],
  ["M9", 253.580, 30.325],
  ["M9", 253.580, 36.325],
  ["M9", 246.380, 74.325],
  ["M9", 246.380, 80.325],
  ["M9", 246.380, 86.325],
  ["M9", 249.980, 74.325],
  ["M9", 249.980, 80.325],
  ["M9", 249.980, 86.325],
  ["M9", 253.580, 74.325],
  ["M9", 253.580, 80.325],
  ["M9", 253.580, 86.325],
  ["M9", 246.380, 124.325],
  ["M9", 246.380, 130.325],
  ["M9", 246.380, 136.325],
  ["M9", 249.980, 124.325],
  ["M9", 249.980, 130.325],
  ["M9", 249.980, 136.325],
  ["M9", 253.580, 124.325],
  ["M9", 253.580, 130.325],
  ["M9", 253.580, 136.325]
]
