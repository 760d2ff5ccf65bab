# Functional constraints of every release, from the clk period that the release's func.sdc sets
# Times in ps, loads in fF

# Clocks
set cfg_clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Test controls held off
# test_mode = 0 lets cfg_clk through the register-port clock mux and puts the reset synchronizers in the
# reset path. scan_en = 0 keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# IOMMU ports, 40% of clk outside
set core_outside [at_mean_arrival clk]
set iommu_inputs [get_ports iommu_* -filter "direction == input"]
set iommu_outputs [get_ports iommu_* -filter "direction == output"]
set_input_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $iommu_inputs
set_input_delay {*}$core_outside -min 0 $iommu_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $iommu_outputs
set_output_delay {*}$core_outside -min 0 $iommu_outputs

# Root-port ports, 50% of clk outside
set rp_inputs [get_ports rp_* -filter "direction == input"]
set rp_outputs [get_ports rp_* -filter "direction == output"]
set_input_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $rp_inputs
set_input_delay {*}$core_outside -min 0 $rp_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $clk_period}] $rp_outputs
set_output_delay {*}$core_outside -min 0 $rp_outputs

# Register port, 50% of cfg_clk outside
set cfg_outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports reg_* -filter "direction == input"]
set reg_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max [expr {0.5 * $cfg_clk_period}] $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max [expr {0.5 * $cfg_clk_period}] $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# Scan ports, idle here but timed as in shift
set_input_delay {*}$core_outside -max [expr {0.5 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max [expr {0.5 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n and cfg_rst_n assert the reset synchronizers' flops asynchronously at any time and release
# them through two stages, so they need a bound of one period of their clock and no removal check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Register-port crossings
# The request and acknowledge levels cross through two-flop synchronizers, and address, write data and
# read data are held stable by the handshake while they cross. One clk period bounds each path, and a
# hold check has no meaning across the two unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
