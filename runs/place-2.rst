place-2: placement of the committed RTL
=======================================

Commit 58263aa, ``make ci-flow``: synthesis, floorplan, power grid, scan
replacement, global placement with slew and load repair, and detailed
placement, at 8 threads.

=========================== ===============================
figure                      value
=========================== ===============================
cells after synthesis       70,634 (14,258 registers)
die                         262.224 x 163.890 um
utilization                 52.0% at the floorplan, 52.9% placed
placed standard cells       75,331, with 6,211 taps
setup WNS / TNS             +36.3 ps / 0
hold WNS (ideal clocks)     -3.6 ps
flow time                   7 min, most of it the early sign-off
=========================== ===============================

The early sign-off of the three modes' constraints ended SIGNOFF PARTIAL with
nothing failing once the configuration named the drivers of the clock and reset
ports and the shift mode's port budgets. The placed netlist was proved equal to
the RTL.

All paths meet, but the margin is thin for the clock tree and routing. The
worst endpoints, by family:

========================================================== ========= =====
path                                                       slack ps  depth
========================================================== ========= =====
function queue not-empty to the splitter's pick            36        26
matcher lane pushed bits to the FIFO room count            48        19
timed-out bit of the allocator's head to itag_available    57 to 68  25-28
command state read data to the timeout candidate           60        20
directory verdict to the function queue heads              63        19
completion FIFO read to the retirement queue               67        35
========================================================== ========= =====

Each family was then shortened in the RTL: the splitter's eligibility and the
next piece's size are registered, the room count is split over two cycles, the
head's timed-out bit is looked up a cycle early, the command state read data and
the verdict are registered, and the FIFO head is a register.
