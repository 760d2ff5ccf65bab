# Layout settings of the low-power grade, over those of release 1.0
source flow/settings.tcl

# Constraints at 1.0 GHz
set func_sdc constraints/1ghz/func.sdc
set mbist_sdc constraints/1ghz/mbist.sdc

# The grade's slot, pins from its abstract
set pin_lef views/release-1.2/invalidation_agent.lef

# Spares designed in, on the grade's grid
set spare_pitch 23

# Power grid of the grade below the M9 straps
set m8_macro_join 0.6
set m8_m9_crossing_vias 1
set macro_stack_m6_cuts 1

# Macro clock gates
# Each gate takes the place of the buffer that the grade's tree stage put at its macro's clock pin, so it
# gets the strongest clock gate that may be used, against the grade's BUFx12f.
set sram_clock_gate ICGx5_ASAP7_75t_L
