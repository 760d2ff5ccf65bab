# Functional mode of releases 1.0 and 1.1: clk at 900 MHz, cfg_clk at 100 MHz and asynchronous to it
# Every port delay and bound of clk derives from this period.

set clk_period 1111
source constraints/functional.sdc
