release-mends-1: the five releases with the mends, SIGNOFF PASS in release form
================================================================================

At commit 028db16 (tags ``v1.0.1``, ``v1.1.1``, ``v1.2.1``, ``v1.3.1`` and
``v1.4.2``), in a clean clone with an empty build folder, ``make signoff
SIGNOFF_FLAGS="--release -v"`` rebuilt all five releases and signed them off
in release form, from 07:00 to 08:43 UTC (103 minutes on 15 cores, two
sign-offs at once).

============= ================================ ========== ========= ====== =======
release       verdict                          setup (ps) hold (ps) mW     DEF
============= ================================ ========== ========= ====== =======
1.0           SIGNOFF PASS, 30 checks          +39.5      +10.0     66.24  f872a1b3
1.1           SIGNOFF PASS, 31 checks          +33.8      +9.8      66.26  c6f81e28
1.2           SIGNOFF PASS, 30 checks          +44.1      +9.7      73.50  0a829ebf
1.3           SIGNOFF PASS, 31 checks          +28.4      +9.7      73.50  60fd70b2
1.4           SIGNOFF PASS, 31 checks          +56.5      +10.3     35.84  66b683af
============= ================================ ========== ========= ====== =======

Nothing was open in any of them. Every record check compared its 18 figures
with ``runs/signoff.csv`` and passed, and every crossing check passed 12 of
12. The final DEFs of 1.0 to 1.3 are byte-identical to those of run mends-1,
and 1.4's to lp-5's. The own checks of the five releases passed, as did the
races checks of the five releases, 1.4's gating report, equivalence job and
mutant proofs. From the run's output::

  SIGNOFF PASS invalidation_agent: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS invalidation_agent_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS invalidation_agent_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS invalidation_agent_1ghz_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS invalidation_agent_1ghz_lp: 31 passed; not applicable: antenna, levels, faults
  races checks of the five releases passed
  make signoff: every step passed
