release-1.2: three releases signed off in their release form
==============================================================

Release 1.2 is commit eae3805, tagged ``v1.2``. ``make signoff
SIGNOFF_FLAGS="--release -v"`` was run in a clean clone with an empty build
folder. Over 122 minutes of wall time it did the following:

- On cores 0-7 it built release 1.0 from the RTL through the hold repair on
  the routed layout, the GDS and its hand-off, then the ECO of release 1.1 on
  that database with its own hand-off.
- On cores 8-14 it laid out the 1.0 GHz grade of release 1.2 in its own
  folder with its hand-off, and then ran the grade's whole sign-off in its
  release form.
- It then signed off 1.0 (cores 0-7) and 1.1 (cores 8-14) side by side in
  their release form, and ran the own checks of each of the three releases.

The layouts of all three took 8 minutes, the grade's sign-off 60 and the
sign-offs of 1.0 and 1.1 51, and the own checks 5. Cores 0-7 stood idle for
most of the grade's sign-off, but for CI (below). The three final DEFs are
byte-identical to those of the runs whose figures ``runs/signoff.csv`` holds:

========= ============================ ================================
release   layout of run                DEF sha256, first 16 digits
========= ============================ ================================
1.0       route-6, release-1.0         752b4adb99751b36
1.1       eco-1, release-1.1           935440ae0b0467b4
1.2       grade-signoff-3              58f08bb5a7a09fe7
========= ============================ ================================

So all three record checks compared every figure. Each ``report.json`` gives
``"release": true`` and an empty list of checks not run, and make ended with
``make signoff: every step passed``.

A first try at the same release form, at commit 1fd6edf, ran the three
sign-offs side by side on five cores each and failed:

- The sign-off of 1.1 was killed for want of memory (47 GB on this machine)
  after 37 minutes, at its routing, DRC, macro and power checks.
- The lock check found no locked copy beside that clone, which stood outside
  the project's folder. It compared nothing and gave N/A.

The other two sign-offs of that try ended with SIGNOFF PASS. Commit eae3805
changed ``make signoff`` so that no more than two sign-offs run at once and
each gets as many jobs as it has cores. This run was made from a clone in
the project's folder, and all three lock checks passed.

Release 1.0, ``signoff/invalidation_agent.toml``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  size         2 of 2 items passed, 63 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  structure    7 of 7 items passed, 75 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    11 of 11 items passed, 270 s
  PASS  equiv        6 of 6 items passed, 455 s
  PASS  lvs          7 of 7 items passed, 914 s
  PASS  placement    4 of 4 items passed, 1143 s
  PASS  coverage     4 of 4 items passed, 1155 s
  PASS  rtl          7 of 7 items passed, 1156 s
  PASS  grid         7 of 7 items passed, 1262 s
  PASS  electrical   19 of 19 items passed, 1420 s
  PASS  parasitics   3 of 3 items passed, 1422 s
  PASS  slack        66 of 66 items passed, 1427 s
  PASS  corners      14 of 14 items passed, 1427 s
  PASS  bench        15 of 15 items passed, 1562 s
  PASS  power        4 of 4 items passed, 1679 s
  PASS  macros       23 of 23 items passed, 2341 s
  PASS  ir           2 of 2 items passed, 2355 s
  PASS  gatesim      22 of 22 items passed, 2360 s
  PASS  routing      6 of 6 items passed, 2460 s
  PASS  exceptions   3 of 3 items passed, 2543 s
  PASS  clocks       21 of 21 items passed, 2545 s
  PASS  constrained  26 of 26 items passed, 2545 s
  PASS  sdc          30 of 30 items passed, 2546 s
  PASS  drc          3 of 3 items passed, 2583 s
  PASS  mutants      2 of 2 items passed, 2737 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1, ``signoff/invalidation_agent_eco1.toml``::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  size         2 of 2 items passed, 77 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 101 s
  PASS  design       14 of 14 items passed, 273 s
  PASS  equiv        6 of 6 items passed, 408 s
  PASS  frozen       6 of 6 items passed, 467 s
  PASS  lvs          7 of 7 items passed, 790 s
  PASS  placement    4 of 4 items passed, 813 s
  PASS  grid         7 of 7 items passed, 892 s
  PASS  crossings    11 of 11 items passed, 1117 s
  PASS  coverage     4 of 4 items passed, 1345 s
  PASS  bench        15 of 15 items passed, 1434 s
  PASS  electrical   19 of 19 items passed, 1684 s
  PASS  parasitics   3 of 3 items passed, 1686 s
  PASS  corners      14 of 14 items passed, 1694 s
  PASS  slack        66 of 66 items passed, 1694 s
  PASS  power        4 of 4 items passed, 1789 s
  PASS  ir           2 of 2 items passed, 2147 s
  PASS  rtl          7 of 7 items passed, 2340 s
  PASS  routing      6 of 6 items passed, 2572 s
  PASS  gatesim      22 of 22 items passed, 2580 s
  PASS  macros       23 of 23 items passed, 2820 s
  PASS  exceptions   3 of 3 items passed, 2863 s
  PASS  constrained  26 of 26 items passed, 2865 s
  PASS  clocks       21 of 21 items passed, 2865 s
  PASS  sdc          30 of 30 items passed, 2866 s
  PASS  drc          3 of 3 items passed, 2920 s
  PASS  mutants      2 of 2 items passed, 3072 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.2, ``signoff/invalidation_agent_1ghz.toml``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  structure    7 of 7 items passed, 70 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 93 s
  PASS  equiv        6 of 6 items passed, 398 s
  PASS  crossings    11 of 11 items passed, 608 s
  PASS  placement    4 of 4 items passed, 730 s
  PASS  lvs          7 of 7 items passed, 830 s
  PASS  grid         7 of 7 items passed, 871 s
  PASS  coverage     4 of 4 items passed, 876 s
  PASS  electrical   19 of 19 items passed, 1351 s
  PASS  parasitics   3 of 3 items passed, 1357 s
  PASS  slack        66 of 66 items passed, 1371 s
  PASS  corners      14 of 14 items passed, 1371 s
  PASS  rtl          7 of 7 items passed, 1745 s
  PASS  bench        15 of 15 items passed, 1767 s
  PASS  gatesim      22 of 22 items passed, 2844 s
  PASS  macros       23 of 23 items passed, 2934 s
  PASS  power        4 of 4 items passed, 3181 s
  PASS  routing      6 of 6 items passed, 3334 s
  PASS  drc          3 of 3 items passed, 3381 s
  PASS  exceptions   3 of 3 items passed, 3469 s
  PASS  constrained  26 of 26 items passed, 3472 s
  PASS  clocks       21 of 21 items passed, 3473 s
  PASS  sdc          30 of 30 items passed, 3475 s
  PASS  ir           2 of 2 items passed, 3477 s
  PASS  mutants      2 of 2 items passed, 3576 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks that followed (``make signoff`` runs them in turn), with the
lines that carry figures::

  release 1.0:
  scan flush: flush PASS
  fourstate: controls PASS
  ok    SLVT share 4.34% (at most 32%)
  clk      late         497     227.7     241.5     249.0      21.2
  clk      late         497     126.2     139.9     147.4      21.2
  ok    0 components in the monitor keep-out

  release 1.1:
  scan flush: flush PASS
  fourstate: controls PASS
  ok    SLVT share 4.25% (at most 32%)
  clk      late         497     227.9     241.7     249.2      21.3
  clk      late         497     126.3     139.9     147.4      21.2
  io paths: PASS, no path from an input to an output in any mode or corner
  spare groups 81, spare cells 972 (1.49% of all cells)
  farthest register or gate from a group centre: input5220, 17.66 um
  ok    farthest register or gate within 20 um of a group
  spare groups 81, spare cells 972 (1.49% of all cells)
  farthest register or gate from a group centre: input5220, 17.66 um
  ok    farthest register or gate within 20 um of a group
  lef pins: PASS, 511 pins and the outline 257.04 x 160.65 um equal
  lib arc: PASS, no arc from iommu_snoop_valid to iommu_cmd_ready among 459 in build/handoff_eco1/invalidation_agent_slow.lib
  lib arc: PASS, no arc from iommu_snoop_valid to iommu_cmd_ready among 459 in build/handoff_eco1/invalidation_agent_fast.lib
  own checks of 1.1 passed

  release 1.2:
  spare groups 82, spare cells 984 (1.52% of all cells)
  farthest register or gate from a group centre: rebuffer5151, 17.96 um
  ok    farthest register or gate within 20 um of a group
  scan flush: flush PASS
  fourstate: controls PASS
  ok    SLVT share 5.44% (at most 32%)
  clk      late         497     228.2     236.9     253.5      25.3
  clk      late         497     134.4     142.2     155.5      21.1
  ok    0 components in the monitor keep-out
  io paths: PASS, no path from an input to an output in any mode or corner
  spare groups 82, spare cells 984 (1.52% of all cells)
  farthest register or gate from a group centre: rebuffer5151, 17.96 um
  ok    farthest register or gate within 20 um of a group
  lef pins: PASS, 511 pins and the outline 257.04 x 160.65 um equal
  sdc period check: PASS, clk at 1000 ps and the shift clock at 10000 ps
  own checks of 1.2 passed
  make signoff: every step passed

Figures of 1.2 beside 1.1, from the reports of this run:

========================== ============== ==============
figure                     1.1            1.2
========================== ============== ==============
period of clk              1,111 ps       1,000 ps
setup slack                +92.0 ps       +44.6 ps
hold slack                 +8.8 ps        +10.2 ps
cells of synthesis         57,815         57,643
registers                  14,812         14,812
standard cells as routed   65,106         64,906
cell area                  10,594.8 um2   10,598.3 um2
utilization                54.2%          54.3%
wire length                532,571 um     557,991 um
vias                       768,292        772,066
power, workload at TT      66.29 mW       73.61 mW
of it in macros            49.14 mW       54.43 mW
leakage                    1.860 mW       1.874 mW
worst drop of a rail       2.76%          2.23%
clock insertion, SS        222.8 ps       223.0 ps
clock skew                 24.0 ps        31.6 ps
port skew                  12.4 ps        19.0 ps
clock slew at TT           26.2 ps        32.5 ps
========================== ============== ==============

Worst slack by mode, corner and check, 1.1 beside 1.2 (``scripts/slack_table.py``
on the two reports of this run; 1.1's period is 1,111 ps and 1.2's 1,000 ps):

===== ====== ============ =========== ==========
mode  corner check        1.1 (ps)    1.2 (ps)
===== ====== ============ =========== ==========
func  FF     setup        313.9       259.6
func  FF     hold         9.0         10.2
func  FF     output setup 294.1       292.1
func  FF     output hold  56.7        49.4
func  SS     setup        92.6        44.6
func  SS     hold         29.9        27.0
func  SS     output setup 92.0        149.3
func  SS     output hold  125.3       114.4
func  TT     setup        259.3       212.5
func  TT     hold         19.0        18.7
func  TT     output setup 223.4       240.2
func  TT     output hold  82.6        72.9
mbist FF     setup        313.9       259.6
mbist FF     hold         9.0         10.2
mbist FF     output setup 353.6       331.9
mbist FF     output hold  56.7        49.4
mbist SS     setup        101.2       44.6
mbist SS     hold         29.9        27.0
mbist SS     output setup 138.8       172.8
mbist SS     output hold  125.3       114.4
mbist TT     setup        259.3       212.5
mbist TT     hold         19.0        18.7
mbist TT     output setup 280.1       275.0
mbist TT     output hold  82.6        72.9
shift FF     setup        5255.3      5321.4
shift FF     hold         8.8         10.2
shift FF     output setup 5738.8      5748.3
shift FF     output hold  57.3        50.0
shift SS     setup        4563.2      4652.6
shift SS     hold         29.9        27.0
shift SS     output setup 5536.5      5567.0
shift SS     output hold  125.3       113.0
shift TT     setup        5003.4      5081.4
shift TT     hold         19.0        18.7
shift TT     output setup 5667.5      5682.0
shift TT     output hold  82.4        73.2
===== ====== ============ =========== ==========

CI (``.ci/run`` in a clean clone with an empty HOME, on cores 0-7) passed on
eae3805 in 24 min 8 s. It ran beside this run's sign-off of the grade and
overlapped the first seven minutes of the sign-offs of 1.0 and 1.1.
