release-1.4: five releases signed off in their release form
============================================================

Release 1.4 is commit a6d0110, tagged ``v1.4``. ``make signoff
SIGNOFF_FLAGS="--release -v"`` was run in a clean clone with an empty build
folder, from 09:08 UTC, in two lanes:

- On cores 0-7 it built release 1.0 through the GDS and its hand-off, then
  the ECO of release 1.1 with its hand-off, while release 1.4 was laid out
  with its hand-off on the same cores (both done within 7 minutes). It then
  signed off 1.0 (32 minutes), 1.1 (31 minutes) and 1.4 (34 minutes).
- On cores 8-14 it laid out the grade of release 1.2 with its hand-off and
  signed it off (36 minutes), then made 1.3's edit with its hand-off and
  signed off 1.3 (36 minutes).
- It then ran the own checks of the five releases, 1.4's gating report (no
  quiet ungated group without a reason) and its equivalence job against 1.3
  (``equiv_lp: PASS``), and ended at 11:01 UTC, 113 minutes in all, with
  ``make signoff: every step passed``.

No more than two sign-offs ran at once. Verdict lines:

::

  SIGNOFF PASS invalidation_agent: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS invalidation_agent_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS invalidation_agent_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS invalidation_agent_1ghz_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS invalidation_agent_1ghz_lp: 31 passed; not applicable: antenna, levels, faults

Each ``report.json`` gives ``"release": true`` and no check not run, and all
five record checks compared their figures with ``runs/signoff.csv``. The
final DEFs:

========= ============================ ================================
release   layout of run                DEF sha256, first 16 digits
========= ============================ ================================
1.0       route-6, release-1.0         752b4adb99751b36
1.1       eco-1, release-1.1           935440ae0b0467b4
1.2       grade-signoff-3, release-1.2 58f08bb5a7a09fe7
1.3       grade-eco-1, release-1.3     44683a473db1c244
1.4       lp-4                         b8ba7f773b1c042e
========= ============================ ================================

The DEFs of 1.0 to 1.3 are byte-identical to their release runs', so they
stay as they were released, and 1.4's is that of lp-4, whose figures the
record holds.

1.4 beside 1.2
--------------

================================ ====================== ======================
figure                           1.2                    1.4
================================ ====================== ======================
power, sustained workload        73.61 mW               35.82 mW
macros                           54.43 mW               27.31 mW
flip-flops (sequential)          10.24 mW               2.14 mW
clock network                    6.38 mW                3.89 mW
logic (combinational)            2.55 mW                2.48 mW
internal, switching, leakage     50.78, 6.07, 1.87 mW   14.90, 4.18, 1.86 mW
workload_ns                      18,443.4               18,443.4
workload energy                  1,357.6 nJ             660.7 nJ
registers behind a gate          6,720 (704 gates)      14,089 (1,012 gates)
gates added                      (reference)            308 register, 14 macro
setup, slow corner, 1.000 ns     +44.6 ps               +37.6 ps
hold, fast corner                +10.2 ps               +9.0 ps
static drop, worse rail          2.23%                  0.87%
placed cells                     64,906                 67,047
cell area                        10,598 um2             10,858 um2
wire length                      557,991 um             577,404 um
================================ ====================== ======================

1.4's figures are those of its sign-off in this run and in lp-4, which agree
within the record's 2%.
