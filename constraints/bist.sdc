# BIST active
# While the controller's active register holds 1, every collar drives its macro from the BIST bus and the
# units hold their port handshakes low, so only the BIST paths into the macros are timed here.
set bist_active_register [get_cells u_bist_controller.active*]
set bist_active_output [get_pins -of_objects $bist_active_register -filter "direction == output"]
if {[llength $bist_active_register] != 1 || [llength $bist_active_output] != 1} {
  error "bist.sdc: expected one BIST active register with one output"
}
# The ASAP7 flops drive QN, which is 0 while active is 1.
set_case_analysis [expr {[string match */QN [get_full_name $bist_active_output]] ? 0 : 1}] $bist_active_output
