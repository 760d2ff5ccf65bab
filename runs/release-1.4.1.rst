release-1.4.1: five releases signed off, 1.4 with the mends of three faults
==========================================================================

Release 1.4 with the mends is commit f48c677, tagged ``v1.4.1``. ``make
signoff SIGNOFF_FLAGS="--release -v"`` was run in a clean clone with an empty
build folder, from 01:02 UTC, in two lanes:

- On cores 0-7 it built release 1.0 through the GDS and its hand-off, then
  the ECO of release 1.1 with its hand-off, while release 1.4 was laid out
  with its hand-off on the same cores (all done by 01:07). It then signed off
  1.0 (ended 01:45), 1.1 (02:22) and 1.4 (02:58).
- On cores 8-14 it laid out the grade of release 1.2 with its hand-off and
  signed it off (ended 01:48), then made 1.3's edit with its hand-off and
  signed off 1.3 (02:32).
- It then ran the own checks of the five releases, 1.4's gating report (no
  quiet ungated group without a reason), its equivalence job against 1.3's
  sources with 1.4's AGENT_ID, check and mends (``equiv_lp: PASS``), the races
  check (each of the three parts fails without the mends and passes with
  them) and the proofs of 1.4's two surviving control mutants, and ended at
  03:08 UTC, 126 minutes in all, with ``make signoff: every step passed``.

No more than two sign-offs ran at once. Verdict lines:

::

  SIGNOFF PASS invalidation_agent: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS invalidation_agent_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS invalidation_agent_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS invalidation_agent_1ghz_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS invalidation_agent_1ghz_lp: 31 passed; not applicable: antenna, levels, faults

Each ``report.json`` gives ``"release": true``, all five record checks passed
18 of 18 items against ``runs/signoff.csv``, and every crossing check passed
12 of 12 items with the reset entries of run crossings-1, in all five
configurations. The final DEFs:

========= ============================ ================================
release   layout of run                DEF sha256, first 16 digits
========= ============================ ================================
1.0       route-6, release-1.0         752b4adb99751b36
1.1       eco-1, release-1.1           935440ae0b0467b4
1.2       grade-signoff-3, release-1.2 58f08bb5a7a09fe7
1.3       grade-eco-1, release-1.3     44683a473db1c244
1.4       lp-5                         66b683afa0fe386d
========= ============================ ================================

The DEFs of 1.0 to 1.3 are byte-identical to their release runs', so they
stay as they were released, with the three faults that the integration notes
list; 1.4's is that of lp-5. 1.4's figures here equal lp-5's: 35.84 mW on the
sustained workload (27.31 in macros, 2.15 in flip-flops), setup +56.5 ps,
hold +10.3 ps, drop 0.87%, 66,914 placed cells, branch coverage 93.9%.

CI (``.ci/run``) passed at e9e2de1, whose later commits over f48c677 change
only documents, in a clean clone with an empty HOME, in 18 min 50 s on cores
8-14 while 1.4's sign-off of this run held cores 0-7.
