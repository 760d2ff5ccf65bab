# The routed layout at one corner, for the hand-off views
# CORNER (slow or fast), FINAL_DIR and HANDOFF_DIR come from flow/handoff.mk.
source [expr {[info exists ::env(LAYOUT_SETTINGS)] ? $::env(LAYOUT_SETTINGS) : "flow/settings.tcl"}]
set_thread_count [expr {min($thread_count, [exec nproc])}]

set final_dir $::env(FINAL_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

# Corners as the kit's libraries give them
# The kit characterizes FF at 0 C, the temperature the fast views carry.
set corner_text(slow) "SS, 0.63 V, 100 C"
set corner_text(fast) "FF, 0.77 V, 0 C"

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }

# Only this corner's libraries are loaded, so that no figure of the other corner leaks into the views.
# The macros have one typical view, which serves both corners.
set macro_libs [lsearch -all -inline $slow_libs *fakeram*]
switch -- $corner {
  slow { set corner_libs $slow_libs }
  fast { set corner_libs [concat $fast_libs $macro_libs] }
  "" { set corner_libs {} }
  default { error "CORNER must be slow or fast, not $corner" }
}
foreach lib $corner_libs { read_liberty $lib }

read_db $final_dir/$design.odb
if {$corner ne ""} {
  read_spef $final_dir/$corner.spef
}
