# Scan shift: clk at 100 MHz clocks every flop, the register port too through the test clock mux
# Times in ps, loads in fF

# Clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
# test_mode = 1 clocks the register-port flops from clk and bypasses the reset synchronizers. scan_en is
# left free, so that both the shift and the capture paths are timed, hold included.
set_case_analysis 1 [get_ports test_mode]

# The tester holds cfg_clk low, as nothing uses it while test_mode selects clk.
set_case_analysis 0 [get_ports cfg_clk]

source constraints/common.sdc

# Every port at 40% of the shift period outside, as for the IOMMU in use
# The register port and its crossings are ordinary clk paths here, without exceptions.
set core_outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {iommu_* rp_* reg_* rst_n cfg_rst_n scan_en scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $outputs
set_output_delay {*}$core_outside -min 0 $outputs
