# Layout settings of the 1.0 GHz grade, over those of release 1.0
source flow/settings.tcl

# Constraints at 1.0 GHz
set func_sdc constraints/1ghz/func.sdc
set mbist_sdc constraints/1ghz/mbist.sdc

# Pins of release 1.1, so that the grade takes its slot
set pin_lef views/release-1.1/invalidation_agent.lef

# Spares designed in, on the grid that gave release 1.1 its 1.5%
set spare_pitch 23

# Power grid below the M9 straps of 1.1
# The rows' M8 straps jog onto the macros' straps, so a macro is fed from its sides as well as from its
# ends, and M9 straps that cover a macro in part get their M8 vias. The macro stacks keep the kit's one
# cut from M5 to M6: three gave 0.2 points less drop but repeat the pads' notches, which no DRC run has
# judged.
set m8_macro_join 0.6
set m8_m9_crossing_vias 1
set macro_stack_m6_cuts 1
