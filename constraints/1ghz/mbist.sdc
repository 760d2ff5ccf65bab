# Memory BIST mode of the 1.0 GHz grade: its functional clocks and budgets, with the BIST controller owning the macros

source constraints/1ghz/func.sdc
source constraints/bist.sdc
