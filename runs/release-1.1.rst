release-1.1: both releases signed off in their release form
============================================================

Release 1.1 is commit da17d58, tagged ``v1.1``. In a clean clone with an empty
build folder we ran ``make signoff SIGNOFF_FLAGS="--release -v"``. It built
release 1.0 from the RTL through the hold repair on the routed layout, the GDS
and its hand-off, then the ECO of release 1.1 on that database with its own
hand-off, ran the whole sign-off of both configurations side by side in their
release form (1.0 on cores 0-7, 1.1 on cores 8-14), and then the own checks
of each release. It took 85 minutes of wall time, with CI running beside it
for the first 25. Both final DEFs are byte-identical to those of route-6
(1.0) and eco-1 (1.1), whose figures ``runs/signoff.csv`` holds, so both
record checks compared every figure. Each ``report.json`` gives
``"release": true`` and an empty list of checks not run, and make ended with
``make signoff: every step passed``.

Release 1.0, ``signoff/invalidation_agent.toml``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  size         2 of 2 items passed, 75 s
  PASS  design       14 of 14 items passed, 76 s
  PASS  structure    7 of 7 items passed, 86 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    11 of 11 items passed, 306 s
  PASS  equiv        6 of 6 items passed, 580 s
  PASS  grid         7 of 7 items passed, 795 s
  PASS  placement    4 of 4 items passed, 887 s
  PASS  bench        15 of 15 items passed, 1118 s
  PASS  lvs          7 of 7 items passed, 1127 s
  PASS  electrical   19 of 19 items passed, 1654 s
  PASS  parasitics   3 of 3 items passed, 1660 s
  PASS  slack        66 of 66 items passed, 1668 s
  PASS  corners      14 of 14 items passed, 1669 s
  PASS  coverage     4 of 4 items passed, 1714 s
  PASS  rtl          7 of 7 items passed, 2209 s
  PASS  macros       23 of 23 items passed, 2669 s
  PASS  gatesim      22 of 22 items passed, 2695 s
  PASS  power        4 of 4 items passed, 3026 s
  PASS  routing      6 of 6 items passed, 3315 s
  PASS  drc          3 of 3 items passed, 3390 s
  PASS  ir           2 of 2 items passed, 3519 s
  PASS  mutants      2 of 2 items passed, 3582 s
  PASS  exceptions   3 of 3 items passed, 3814 s
  PASS  constrained  26 of 26 items passed, 3816 s
  PASS  clocks       21 of 21 items passed, 3816 s
  PASS  sdc          30 of 30 items passed, 3818 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1, ``signoff/invalidation_agent_eco1.toml``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  size         2 of 2 items passed, 127 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 169 s
  PASS  design       14 of 14 items passed, 244 s
  PASS  crossings    11 of 11 items passed, 469 s
  PASS  equiv        6 of 6 items passed, 700 s
  PASS  frozen       6 of 6 items passed, 707 s
  PASS  lvs          7 of 7 items passed, 1184 s
  PASS  placement    4 of 4 items passed, 1997 s
  PASS  bench        15 of 15 items passed, 2260 s
  PASS  grid         7 of 7 items passed, 2350 s
  PASS  electrical   19 of 19 items passed, 2461 s
  PASS  parasitics   3 of 3 items passed, 2464 s
  PASS  slack        66 of 66 items passed, 2473 s
  PASS  corners      14 of 14 items passed, 2473 s
  PASS  power        4 of 4 items passed, 2488 s
  PASS  rtl          7 of 7 items passed, 2563 s
  PASS  coverage     4 of 4 items passed, 3066 s
  PASS  ir           2 of 2 items passed, 3179 s
  PASS  gatesim      22 of 22 items passed, 3346 s
  PASS  macros       23 of 23 items passed, 3737 s
  PASS  exceptions   3 of 3 items passed, 3887 s
  PASS  constrained  26 of 26 items passed, 3890 s
  PASS  clocks       21 of 21 items passed, 3890 s
  PASS  sdc          30 of 30 items passed, 3893 s
  PASS  routing      6 of 6 items passed, 4039 s
  PASS  drc          3 of 3 items passed, 4094 s
  PASS  mutants      2 of 2 items passed, 4274 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent_eco1: 31 passed; not applicable: antenna, levels, faults

The own checks that followed, for 1.0::

  scan flush: flush PASS
  fourstate: controls PASS
  ok    SLVT share 4.34% (at most 32%)
  clk      late         497     227.7     241.5     249.0      21.2     (slow)
  clk      late         497     126.2     139.9     147.4      21.2     (fast)
  ok    0 components in the monitor keep-out
  (floorplan and scan check: every line ok)

and for 1.1::

  scan flush: flush PASS
  fourstate: controls PASS
  ok    SLVT share 4.25% (at most 32%)
  clk      late         497     227.9     241.7     249.2      21.3     (slow)
  clk      late         497     126.3     139.9     147.4      21.2     (fast)
  io paths: PASS, no path from an input to an output in any mode or corner
  farthest register or gate from a group centre: input5220, 17.66 um
  spare groups 81, spare cells 972 (1.49% of all cells)
  lef pins: PASS, 511 pins and the outline 257.04 x 160.65 um equal
  lib arc: PASS, no arc from iommu_snoop_valid to iommu_cmd_ready among 459 in build/handoff_eco1/invalidation_agent_slow.lib
  lib arc: PASS, no arc from iommu_snoop_valid to iommu_cmd_ready among 459 in build/handoff_eco1/invalidation_agent_fast.lib
  own checks of 1.1 passed

Figures of 1.1 beside 1.0, from the two reports of this run:

========================== ============== ==============
figure                     1.0            1.1
========================== ============== ==============
setup slack                +90.1 ps       +92.0 ps
hold slack                 +8.9 ps        +8.8 ps
standard cells as routed   63,714         65,106
cell area                  10,446.9 um2   10,594.8 um2
utilization                53.9%          54.2%
wire length                525,755 um     532,571 um
vias                       755,624        768,292
power, workload at TT      66.28 mW       66.29 mW
leakage                    1.860 mW       1.860 mW
static drop, VDD and VSS   2.76%, 2.59%   2.76%, 2.59%
clock slew at TT           26.2 ps        26.2 ps
cells of synthesis         57,771         57,815
registers                  14,812         14,812
1.0 cells moved            \-             0
cells added, removed       \-             1,447, 55
cells resized              \-             0
nets rerouted              \-             1,728
========================== ============== ==============

Worst slack by mode, corner and check (``scripts/slack_table.py`` on the two
reports of this run; the same as in eco-1):

===== ====== ============ =========== ==========
mode  corner check        before (ps) after (ps)
===== ====== ============ =========== ==========
func  FF     setup        314.3       313.9
func  FF     hold         8.9         9.0
func  FF     output setup 140.7       294.1
func  FF     output hold  36.7        56.7
func  SS     setup        98.6        92.6
func  SS     hold         29.9        29.9
func  SS     output setup 90.1        92.0
func  SS     output hold  76.4        125.3
func  TT     setup        259.6       259.3
func  TT     hold         19.0        19.0
func  TT     output setup 123.2       223.4
func  TT     output hold  51.0        82.6
mbist FF     setup        314.3       313.9
mbist FF     hold         8.9         9.0
mbist FF     output setup 354.4       353.6
mbist FF     output hold  56.7        56.7
mbist SS     setup        101.2       101.2
mbist SS     hold         29.9        29.9
mbist SS     output setup 160.3       138.8
mbist SS     output hold  127.0       125.3
mbist TT     setup        259.6       259.3
mbist TT     hold         19.0        19.0
mbist TT     output setup 284.3       280.1
mbist TT     output hold  82.6        82.6
shift FF     setup        5256.4      5255.3
shift FF     hold         9.7         8.8
shift FF     output setup 1918.5      5738.8
shift FF     output hold  36.7        57.3
shift SS     setup        4561.8      4563.2
shift SS     hold         29.9        29.9
shift SS     output setup 1867.9      5536.5
shift SS     output hold  76.4        125.3
shift TT     setup        5003.6      5003.4
shift TT     hold         19.0        19.0
shift TT     output setup 1901.0      5667.5
shift TT     output hold  51.0        82.4
===== ====== ============ =========== ==========

CI (``.ci/run`` in a clean clone with an empty HOME, on cores 8-14 beside this
run) passed on da17d58 in 24 min 44 s, with the lock and design checks of the
1.1 configuration on the patched copy among its steps.
