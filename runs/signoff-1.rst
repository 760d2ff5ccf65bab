signoff-1: first whole sign-off from a clean checkout
=====================================================

Commit b56f656, ``make signoff`` in a clean checkout with eight pinned cores:
the layout from the RTL through the GDS in about four minutes, then the whole
sign-off (42 minutes, ``build/signoff``) and the project's own checks. The
layout is that of route-3.

Every check passed but ``record``, which had no earlier row in
``runs/signoff.csv`` to compare with, because that file is written only by a
run with ``--record``. The verdict lines::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  design       14 of 14 items passed, 37 s
  PASS  structure    7 of 7 items passed, 43 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    11 of 11 items passed, 161 s
  PASS  equiv        6 of 6 items passed, 230 s
  PASS  placement    4 of 4 items passed, 311 s
  PASS  rtl          7 of 7 items passed, 600 s
  PASS  coverage     4 of 4 items passed, 648 s
  PASS  lvs          7 of 7 items passed, 721 s
  PASS  bench        15 of 15 items passed, 934 s
  PASS  grid         7 of 7 items passed, 1045 s
  PASS  parasitics   3 of 3 items passed, 1239 s
  PASS  electrical   19 of 19 items passed, 1240 s
  PASS  slack        66 of 66 items passed, 1247 s
  PASS  corners      14 of 14 items passed, 1247 s
  PASS  power        4 of 4 items passed, 1730 s
  PASS  gatesim      22 of 22 items passed, 1734 s
  PASS  drc          3 of 3 items passed, 2283 s
  PASS  ir           2 of 2 items passed, 2306 s
  PASS  macros       23 of 23 items passed, 2318 s
  PASS  routing      6 of 6 items passed, 2349 s
  PASS  exceptions   3 of 3 items passed, 2410 s
  PASS  constrained  26 of 26 items passed, 2411 s
  PASS  clocks       21 of 21 items passed, 2411 s
  PASS  sdc          30 of 30 items passed, 2412 s
  PASS  mutants      2 of 2 items passed, 2492 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for invalidation_agent: run once
        with --record, and commit it
  SIGNOFF FAIL invalidation_agent (not signed off): 28 passed; failed: record;
  not applicable: frozen, antenna, rebuilt, levels, faults

========================================= ===================================
figure                                    signoff-1
========================================= ===================================
setup slack, worst of modes and corners   +31.9 ps (func and mbist, SS)
hold slack, worst of modes and corners    +6.9 ps (shift, FF)
clock latency / skew / port skew          222.8 ps / 25.3 ps / 13.8 ps (SS)
clock slew at TT                          44.4 ps
cells placed (no fill or taps)            65,259
synthesized cells / registers             57,771 / 14,812
utilization placed                        54.2%
wire length                               520 mm, no router violation
power, sustained workload                 66.3 mW (macros 49.1 mW)
static IR drop                            2.76%
DRC beyond the rules that stock blocks    0 (89 of 442 windows)
break
crossings                                 77, all listed
bench, coverage, mutants, gatesim         15 of 15, 99.7% / 99.1%, 30 and
                                          17, 22 of 22
========================================= ===================================

The own checks passed on the final netlist and layout: the scan flush of all
16 chains (925 or 926 flops, 257 or 258 bits checked in each, none wrong), no
control output unknown after either reset, SLVT 1,151 of 65,259 standard
cells (1.76%), and the floorplan and scan check. The clock arrival at the 497
``clk`` port registers spreads by 21.3 ps at the slow corner and 21.8 ps at the
fast one, with a mean of 241.2 ps and 139.6 ps; the 69 ``cfg_clk`` port
registers spread by 2.6 ps.

Left open by the run: the DRC deck judged a sample of 89 windows; the macros'
timing and power are from typical views only, so their paths and the drop are
estimates; glitch power is left out; the ``other`` crossing for the reset
bypass in test mode is taken on its reason.
