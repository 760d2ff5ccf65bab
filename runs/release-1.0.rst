release-1.0: whole sign-off in its release form
===============================================

Release 1.0 is commit 0e53d32, tagged ``v1.0``. In a clean clone with an empty
build folder we ran ``make signoff SIGNOFF_FLAGS="--release -v"`` on eight
pinned threads. It built the layout from the RTL through the hold repair on
the routed layout and the GDS, built every hand-off view into
``build/handoff``, ran the whole sign-off in its release form, in which
nothing may be open, and then the project's own checks. It took 72 minutes of
wall time, with CI running on the other cores for the first 20. The final DEF
is byte-identical to route-6's, whose figures ``runs/signoff.csv`` holds, so
the record check compared every figure with it. ``report.json`` gives
``"release": true`` and an empty list of checks not run.

The verdict lines::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 4 s
  PASS  size         2 of 2 items passed, 74 s
  PASS  structure    7 of 7 items passed, 90 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 97 s
  PASS  crossings    11 of 11 items passed, 248 s
  PASS  equiv        6 of 6 items passed, 534 s
  PASS  grid         7 of 7 items passed, 548 s
  PASS  placement    4 of 4 items passed, 855 s
  PASS  rtl          7 of 7 items passed, 1338 s
  PASS  lvs          7 of 7 items passed, 1436 s
  PASS  coverage     4 of 4 items passed, 1463 s
  PASS  bench        15 of 15 items passed, 1898 s
  PASS  electrical   19 of 19 items passed, 1984 s
  PASS  parasitics   3 of 3 items passed, 1991 s
  PASS  slack        66 of 66 items passed, 2001 s
  PASS  corners      14 of 14 items passed, 2001 s
  PASS  gatesim      22 of 22 items passed, 2510 s
  PASS  power        4 of 4 items passed, 2720 s
  PASS  macros       23 of 23 items passed, 2993 s
  PASS  drc          3 of 3 items passed, 3243 s
  PASS  routing      6 of 6 items passed, 3639 s
  PASS  exceptions   3 of 3 items passed, 3743 s
  PASS  constrained  26 of 26 items passed, 3744 s
  PASS  clocks       21 of 21 items passed, 3744 s
  PASS  sdc          30 of 30 items passed, 3746 s
  PASS  mutants      2 of 2 items passed, 3799 s
  PASS  ir           2 of 2 items passed, 3805 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent: 30 passed; not applicable: frozen, antenna, levels, faults

The hand-off and the own checks that followed::

  handoff: views in build/handoff
  chain 15: length 926, not inverting, 257 bits checked, 0 wrong
  scan flush: flush PASS
  fourstate: controls PASS
  ok    SLVT share 4.34% (at most 32%)
  clock    arrival registers    min_ps   mean_ps    max_ps   skew_ps
  clk      late         497     227.7     241.5     249.0      21.2
  clk      late         497     126.2     139.9     147.4      21.2
  ok    outline 257.040 x 160.650 um at the origin, as fixed at the freeze (257.040 x 160.650 um)
  make signoff: every step passed

The scan flush shifted through all 16 chains (925 and 926 flops) with no wrong
bit, and the two clock lines are the slow and the fast corner.

Figures
-------

====================================== =================================
figure                                 release-1.0
====================================== =================================
setup slack, worst (func, SS)          +90.1 ps, ``iommu_snoop_valid`` to ``iommu_cmd_ready``
hold slack, worst (func and mbist, FF) +8.9 ps, ``iommu_cmd_data[16]`` to ``command_word[16]``
hold slack, shift at FF                +9.7 ps
die, core                              257.04 x 160.65, 254.88 x 158.49 um
die area (goal 41,200 to 41,400)       41,293.5 um2
utilization as routed                  53.9%
cells as placed and routed             63,714, cell area 10,446.9 um2
wire length                            525,755 um, 0 router violations
static drop VDD, VSS (estimate)        2.76%, 2.59%
power, sustained workload (estimate)   66.28 mW, 49.14 mW of it in macros
clock insertion, mean, SS and FF       222.7 ps and 129.2 ps
clock skew, port skew                  23.9 ps, 12.3 ps (limit 55.6)
clock slew at TT                       26.2 ps (limit 60)
bench                                  15 of 15; 4.0 cycles per message and per completion; BIST 6,411 cycles
coverage                               99.65% lines, 99.06% branches
mutants                                30 of 30, 17 of 20 control
DRC                                    no rule beyond a stock block's, in 89 of 442 windows
====================================== =================================

Against signoff-3, the layout differs by the hold repair on the routed layout
(run route-6): 30 hold buffers and 27 resized cells. Hold rose at every
corner, at the fast one from +4.6 to +8.9 ps. Setup moved by less than 0.1 ps,
and cell area, wire length and power by less than 0.1%.

What stays open
---------------

The release is signed off with nothing pending. These weak points stand, and
the README lists them too:

- 63,714 standard cells as routed, 27% over the plan's 50,000 (Plan, section
  Size). 472 of the 1,214 hold buffers sit behind input ports, whose budget
  gives no delay outside at hold (``make hold-report`` on route-6: 597 at SRAM
  inputs, 143 on scan paths, 2 on ``scan_en``).
- The static drop rests on a bump map assumed on a 50 um grid, the macros have
  typical views only, so their paths, power and drop are estimates, and the
  DRC deck judged 89 of the 442 windows.
- Three control mutants survive the bench. Each has a sequential proof in CI,
  one of which assumes two retirement assertions that only the bench checks
  (runs/mutants-2.rst).
- The Liberty views model func alone, without the crossings or the mbist and
  shift modes (runs/views-2.rst).

Not run in this release: the Murphi models (``make model``, outside CI), and
the 16-lane trial, which stays as recorded in lanes16-1.
