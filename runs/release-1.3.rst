release-1.3: four releases signed off in their release form
=============================================================

Release 1.3 is commit afad0fa, tagged ``v1.3``. ``make signoff
SIGNOFF_FLAGS="--release -v"`` was run in a clean clone in the project's
folder with an empty build folder, and took 84 minutes of wall time in two
lanes:

- On cores 0-7 it built release 1.0 from the RTL through the hold repair on
  the routed layout, the GDS and its hand-off, then the ECO of release 1.1
  with its hand-off (4 minutes), and signed off 1.0 (31 minutes) and then 1.1
  (33 minutes).
- On cores 8-14 it laid out the 1.0 GHz grade of release 1.2 with its
  hand-off (3 minutes) and signed it off (35 minutes), then made 1.3's edit
  on the grade's layout with its hand-off, spare list and changed-mask list
  (5 minutes), and signed off 1.3 (35 minutes).
- It then ran the own checks of the four releases (6 minutes) and ended with
  ``make signoff: every step passed``.

No more than two sign-offs ran at once. The four final DEFs are
byte-identical to those of the runs whose figures ``runs/signoff.csv`` holds,
so all four record checks compared every figure:

========= ============================ ================================
release   layout of run                DEF sha256, first 16 digits
========= ============================ ================================
1.0       route-6, release-1.0         752b4adb99751b36
1.1       eco-1, release-1.1           935440ae0b0467b4
1.2       grade-signoff-3, release-1.2 58f08bb5a7a09fe7
1.3       grade-eco-1                  44683a473db1c244
========= ============================ ================================

Each ``report.json`` gives ``"release": true`` and an empty list of checks
not run. The views that 1.3's ``[[rebuilt]]`` rows compare are the same, and
its hand-off LEF is byte-identical to 1.2's.

1.3 beside 1.2
--------------

================================ ====================== ======================
figure                           1.2                    1.3
================================ ====================== ======================
cells added, removed, resized,   (new layout)           0, 0, 0, 0
moved
nets rerouted                    (new layout)           21
spares used                      none of 984            9, 975 left
masks changed                    (new layout)           M2, V1, V2, M3
setup, slow corner, 1.000 ns     +44.6 ps               +44.6 ps
hold, fast corner                +10.2 ps               +10.2 ps
static drop, VDD and VSS         1.76%, 2.23%           1.76%, 2.23%
power, sustained workload        73.6 mW                73.6 mW
wire length                      557,991 um             558,203 um
vias                             772,066                772,187
port arcs of the models          (reference)            within 0.1 ps of 1.2
================================ ====================== ======================

The held layers of 1.3's frozen check are V3 to M9, and the changed-mask
list names M2, V1, V2 and M3, so the two agree: no layer that the
configuration holds changed, and the layers that changed are those that the
route took, with M1 the same at mask level. The port arcs are those of
``make grade-handoff-compare`` and ``make grade-eco-handoff-compare``, run in
the same clone after the sign-off.

Verdicts
--------

Release 1.0, ``signoff/invalidation_agent.toml``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    7 of 7 items passed, 32 s
  PASS  design       14 of 14 items passed, 43 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    11 of 11 items passed, 145 s
  PASS  equiv        6 of 6 items passed, 202 s
  PASS  grid         7 of 7 items passed, 402 s
  PASS  rtl          7 of 7 items passed, 630 s
  PASS  lvs          7 of 7 items passed, 671 s
  PASS  bench        15 of 15 items passed, 707 s
  PASS  parasitics   3 of 3 items passed, 915 s
  PASS  electrical   19 of 19 items passed, 916 s
  PASS  slack        66 of 66 items passed, 920 s
  PASS  corners      14 of 14 items passed, 920 s
  PASS  placement    4 of 4 items passed, 973 s
  PASS  coverage     4 of 4 items passed, 1070 s
  PASS  power        4 of 4 items passed, 1178 s
  PASS  gatesim      22 of 22 items passed, 1255 s
  PASS  macros       23 of 23 items passed, 1369 s
  PASS  ir           2 of 2 items passed, 1555 s
  PASS  exceptions   3 of 3 items passed, 1672 s
  PASS  constrained  26 of 26 items passed, 1673 s
  PASS  clocks       21 of 21 items passed, 1673 s
  PASS  sdc          30 of 30 items passed, 1674 s
  PASS  drc          3 of 3 items passed, 1676 s
  PASS  routing      6 of 6 items passed, 1758 s
  PASS  mutants      2 of 2 items passed, 1843 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1, ``signoff/invalidation_agent_eco1.toml``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 76 s
  PASS  structure    7 of 7 items passed, 96 s
  PASS  design       14 of 14 items passed, 188 s
  PASS  frozen       6 of 6 items passed, 250 s
  PASS  equiv        6 of 6 items passed, 264 s
  PASS  coverage     4 of 4 items passed, 352 s
  PASS  grid         7 of 7 items passed, 379 s
  PASS  placement    4 of 4 items passed, 406 s
  PASS  lvs          7 of 7 items passed, 564 s
  PASS  crossings    11 of 11 items passed, 850 s
  PASS  bench        15 of 15 items passed, 1016 s
  PASS  rtl          7 of 7 items passed, 1189 s
  PASS  power        4 of 4 items passed, 1244 s
  PASS  electrical   19 of 19 items passed, 1274 s
  PASS  parasitics   3 of 3 items passed, 1276 s
  PASS  corners      14 of 14 items passed, 1283 s
  PASS  slack        66 of 66 items passed, 1284 s
  PASS  routing      6 of 6 items passed, 1362 s
  PASS  ir           2 of 2 items passed, 1466 s
  PASS  gatesim      22 of 22 items passed, 1556 s
  PASS  macros       23 of 23 items passed, 1601 s
  PASS  drc          3 of 3 items passed, 1763 s
  PASS  mutants      2 of 2 items passed, 1893 s
  PASS  exceptions   3 of 3 items passed, 1976 s
  PASS  constrained  26 of 26 items passed, 1977 s
  PASS  clocks       21 of 21 items passed, 1977 s
  PASS  sdc          30 of 30 items passed, 1978 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.2, ``signoff/invalidation_agent_1ghz.toml``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  size         2 of 2 items passed, 33 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 42 s
  PASS  placement    4 of 4 items passed, 59 s
  PASS  design       14 of 14 items passed, 100 s
  PASS  equiv        6 of 6 items passed, 241 s
  PASS  crossings    11 of 11 items passed, 300 s
  PASS  lvs          7 of 7 items passed, 440 s
  PASS  grid         7 of 7 items passed, 493 s
  PASS  rtl          7 of 7 items passed, 1108 s
  PASS  coverage     4 of 4 items passed, 1113 s
  PASS  electrical   19 of 19 items passed, 1132 s
  PASS  parasitics   3 of 3 items passed, 1135 s
  PASS  corners      14 of 14 items passed, 1140 s
  PASS  slack        66 of 66 items passed, 1141 s
  PASS  bench        15 of 15 items passed, 1168 s
  PASS  power        4 of 4 items passed, 1214 s
  PASS  macros       23 of 23 items passed, 1626 s
  PASS  gatesim      22 of 22 items passed, 1631 s
  PASS  ir           2 of 2 items passed, 1634 s
  PASS  routing      6 of 6 items passed, 1874 s
  PASS  exceptions   3 of 3 items passed, 1919 s
  PASS  constrained  26 of 26 items passed, 1919 s
  PASS  clocks       21 of 21 items passed, 1920 s
  PASS  sdc          30 of 30 items passed, 1921 s
  PASS  drc          3 of 3 items passed, 1949 s
  PASS  mutants      2 of 2 items passed, 2092 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.3, ``signoff/invalidation_agent_1ghz_eco1.toml``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 76 s
  PASS  structure    7 of 7 items passed, 89 s
  PASS  design       14 of 14 items passed, 258 s
  PASS  equiv        6 of 6 items passed, 304 s
  PASS  frozen       18 of 18 items passed, 355 s
  PASS  grid         7 of 7 items passed, 400 s
  PASS  placement    4 of 4 items passed, 406 s
  PASS  lvs          7 of 7 items passed, 569 s
  PASS  parasitics   3 of 3 items passed, 652 s
  PASS  electrical   19 of 19 items passed, 652 s
  PASS  slack        66 of 66 items passed, 656 s
  PASS  corners      14 of 14 items passed, 656 s
  PASS  crossings    11 of 11 items passed, 1046 s
  PASS  coverage     4 of 4 items passed, 1137 s
  PASS  power        4 of 4 items passed, 1188 s
  PASS  bench        15 of 15 items passed, 1423 s
  PASS  ir           2 of 2 items passed, 1460 s
  PASS  rtl          7 of 7 items passed, 1532 s
  PASS  exceptions   3 of 3 items passed, 1708 s
  PASS  constrained  26 of 26 items passed, 1708 s
  PASS  clocks       21 of 21 items passed, 1708 s
  PASS  sdc          30 of 30 items passed, 1709 s
  PASS  macros       23 of 23 items passed, 1748 s
  PASS  routing      6 of 6 items passed, 1802 s
  PASS  gatesim      22 of 22 items passed, 1820 s
  PASS  drc          3 of 3 items passed, 2003 s
  PASS  mutants      2 of 2 items passed, 2107 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent_1ghz_eco1: 31 passed; not applicable: antenna, levels, faults

Own checks
----------

The own checks of 1.0, 1.1 and 1.2 passed as in release-1.2. Those of 1.3,
with the lines that carry figures::

  own checks of 1.3: final database build/grade_eco1/final/invalidation_agent.odb, DEF build/grade_eco1/final/invalidation_agent.def, netlist build/grade_eco1/final/invalidation_agent.v
  own checks of 1.3: the floorplan and scan check reads the grade's placed DEF build/grade/detail_place.def
  scan flush: flush PASS
  fourstate: controls PASS
  ok    SLVT share 5.44% (at most 32%)
  clk      late         497     228.2     236.9     253.5      25.3
  clk      late         497     134.4     142.2     155.5      21.1
  io paths: PASS, no path from an input to an output in any mode or corner
  used spares 9: spare_g49_or2, spare_g60_ao22, spare_g60_inv1, spare_g60_inv2, spare_g60_nor2, spare_g60_oa21, spare_g60_or2, spare_g60_xor2, spare_g72_or2
  ok    farthest register or gate within 20 um of a group of unused spares
  ok    unused spare share within 1.0% to 2.0%
  lef pins: PASS, 511 pins and the outline 257.04 x 160.65 um equal
  sdc period check: PASS, clk at 1000 ps and the shift clock at 10000 ps
  mask compare: PASS, 4 layers changed, none of them base, fill, M1, V0 or held
  own checks of 1.3 passed

Not run in this release: the self-tests of the own checks (``make
grade-eco-selftests`` ran on grade-eco-1's layout, which is the same), and
the lock check's failure on an edited copy of a locked file, which is the
sign-off command's own.
