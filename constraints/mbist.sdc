# Memory BIST mode of releases 1.0 and 1.1: the functional clocks and budgets, with the BIST controller owning the macros

source constraints/func.sdc
source constraints/bist.sdc
