# Layout settings of the 1.0 GHz grade, over those of release 1.0
source flow/settings.tcl

# Constraints at 1.0 GHz
set func_sdc constraints/1ghz/func.sdc
set mbist_sdc constraints/1ghz/mbist.sdc

# Pins of release 1.1, so that the grade takes its slot
set pin_lef views/release-1.1/invalidation_agent.lef

# Spares designed in, on the grid that gave release 1.1 its 1.5%
set spare_pitch 23
