grade-place-1: the grade's placed timing before any fix
=======================================================

The first placement of release 1.2, the 1.0 GHz grade, at commit fd33d26:
synthesis at 1000 ps of ``rtl/`` with the patches of 1.1 and the grade, then
the flow's floorplan with the macros where 1.0 has them, every pin from 1.1's
abstract, the grid of 1.1, scan replacement and stitching, and 984 spare
cells in 82 groups laid down before detailed placement. Timing is at SS with
ideal clocks and placement-estimated wires, with scan flops, clock gates, 5%
OCV and 27 ps of setup uncertainty in, from ``flow/place_report.tcl``. The
same script was run on release 1.0's placement (1111 ps) for comparison.

Worst slack and ends by group
-----------------------------

Groups are the register paths of each clock, macro reads (from a fakeram),
macro writes (into one), and paths from inputs and to outputs. "Under 5%" counts
the ends within 50 ps of a miss at 1.0 GHz, and within 55.6 ps on 1.0.

=============== ============== ========= ========== ============== ========= ==========
group           grade (ps)     under 0   under 5%   1.0 (ps)       under 0   under 5%
=============== ============== ========= ========== ============== ========= ==========
clk registers   +41.8          0         2          +32.4          0         2
macro read      +170.2         0         0          +234.3         0         0
macro write     +111.7         0         0          +171.0         0         0
port inputs     +101.8         0         0          +97.4          0         0
port outputs    +128.4         0         0          +54.8          0         1
cfg_clk         +9497.3        0         0          +9448.3        0         0
=============== ============== ========= ========== ============== ========= ==========

The two ends under 5% are ``u_timeout_scan.age[11]`` and ``age[23]``, from
``u_timeout_scan.word[6]`` through 13 cells. The two paths of 1.0 that the
plan expected to bind at 1.0 GHz are not among them: the splitter's
round-robin pick into its tag register (``u_range_splitter.load_tag``)
has +91.1 ps and the completion matcher's count (``committed``) +74.4 ps.
Synthesis at the grade's period built both with faster cells and fewer levels
than at 1111 ps, where the estimate had only 21 ps to spare: the grade's
netlist has 57,657 cells against 57,785 and the same area.

Routing demand
--------------

Global routing of the placed cells with the flow's adjustment overflows
nowhere, but 657 gcell edges (794 tracks) are over the adjusted capacity,
against 9 for 1.0. They are horizontal and lie over the column of the payload
and command state macros (x 88 to 104 um), where the macros take M1 to M4 and
the splitter's traffic crosses on M6 alone. Map from
``scripts/congestion_map.py`` (tracks over the adjusted capacity per tile,
north up)::

  ...........++...................
  ...........++...................
  ...........++...................
  ...........++...................
  ...........++...................
  ...........++1..................
  ...........++...................
  ...........++...................
  ...........2....................
  ................................
  ................................
  ................................
  ...............2................
  ................................
  ..............1.................
  ................................

Decision
--------

No end misses and two are under 5%, so the floorplan of 1.0 stays: macros,
channels and keep-out are unchanged, and no threshold voltage or sizing fix
is made ahead of the clock tree. The same layout then reached +32.6 ps of
setup and +8.8 ps of hold after the hold repair on the routed layout, by the
flow's own timing, with 5.44% SLVT and 10.9% LVT cells. The demand over the
macro column is left as it is, because the router finished with no
violation on it.

Not checked here: hold (the clocks are ideal), and the mbist and shift modes.
