signoff-2: whole sign-off with its figures recorded
===================================================

Commit 42628ef, ``make signoff SIGNOFF_FLAGS=--record`` on the layout of
signoff-1, in the same clean checkout. The layout stages were up to date, so
only the sign-off (42 minutes) and the own checks ran. The run wrote its main
figures to ``runs/signoff.csv``, which is committed as the sign-off generated
it; later whole runs must stay within 2% of them. The own checks passed as in
signoff-1, and ``make signoff`` ended with "every step passed".

The verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 51 s
  PASS  design       14 of 14 items passed, 52 s
  PASS  structure    7 of 7 items passed, 58 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 166 s
  PASS  crossings    11 of 11 items passed, 213 s
  PASS  equiv        6 of 6 items passed, 351 s
  PASS  lvs          7 of 7 items passed, 689 s
  PASS  bench        15 of 15 items passed, 900 s
  PASS  grid         7 of 7 items passed, 946 s
  PASS  coverage     4 of 4 items passed, 1056 s
  PASS  rtl          7 of 7 items passed, 1126 s
  PASS  power        4 of 4 items passed, 1128 s
  PASS  parasitics   3 of 3 items passed, 1266 s
  PASS  electrical   19 of 19 items passed, 1266 s
  PASS  slack        66 of 66 items passed, 1270 s
  PASS  corners      14 of 14 items passed, 1270 s
  PASS  ir           2 of 2 items passed, 1555 s
  PASS  macros       23 of 23 items passed, 1694 s
  PASS  gatesim      22 of 22 items passed, 1763 s
  PASS  routing      6 of 6 items passed, 1832 s
  PASS  drc          3 of 3 items passed, 1832 s
  PASS  exceptions   3 of 3 items passed, 1906 s
  PASS  constrained  26 of 26 items passed, 1907 s
  PASS  clocks       21 of 21 items passed, 1907 s
  PASS  sdc          30 of 30 items passed, 1907 s
  PASS  mutants      2 of 2 items passed, 1964 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS invalidation_agent: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The record check was not applicable in this run, because the run wrote the
file that it compares with. The next whole run is the first that compares.

Every figure equals that of signoff-1: setup slack +31.9 ps and hold slack
+6.9 ps, clock slew at TT 44.4 ps, power 66.3 mW, static drop 2.76%.
