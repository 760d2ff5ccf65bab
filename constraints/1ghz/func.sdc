# Functional mode of the 1.0 GHz grade (release 1.2): clk at 1.0 GHz, cfg_clk at 100 MHz and asynchronous to it
# Every port delay and bound of clk derives from this period.

set clk_period 1000
source constraints/functional.sdc
