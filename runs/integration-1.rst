integration-1: clock arrivals and the monitor site for the integration notes
============================================================================

Commit cb6baf0, on a copy of the final layout (DEF, SPEF at both corners) in
``build/docs_h``, whose flow timing read +16.5 ps of setup at the slow corner
as in route-3. In the layout tool, one session a corner, we ran
``scripts/clock_tree.tcl`` with the func constraints and the corner's SPEF, and
then read the late and early arrival at every register and macro clock pin and
``mean_clock_arrival`` of each clock in the same session. The port-register
skews equal signoff-1's (21.3 and 21.8 ps on ``clk``, 2.6 ps on ``cfg_clk``).
The monitor square, the pins and the free tracks over the site were counted
from the DEF by a short script. No sign-off check was run, and the figures are
in the integration notes, section Figures.
