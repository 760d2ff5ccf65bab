mends-1: releases 1.0 to 1.3 laid out again with the mends, SIGNOFF PASS
=========================================================================

The mends of the three faults found after the first layout of 1.4 moved into
``rtl/`` at commit e2576f8, so every release takes them. Releases 1.0 to 1.3
were laid out again from the sources of commit b4e3b21 (1.3's edit from
b85a1c6, with the OR2 of group 48) in ``build/``, each in its own slot, and
signed off with ``--record``: 1.0 and 1.2 side by side on eight and seven
cores (about 38 minutes each), then 1.3 and 1.1. Release 1.4 was laid out
again from its sources, and its DEF came out byte-identical to lp-5's
(66b683af); its bench, coverage and mutants were run again with the stronger
races run (``--only lock,design,bench,coverage,mutants``).

The layouts
-----------

1.0's first new layout placed its pins by edge, and 463 of its 511 pins
moved. The flow's settings now copy the pins from 1.0's abstract, and the
layout laid out again has the abstract's 511 pins and outline. Its setup
slack by the router's timer fell from +46.1 to +22.0 ps with the pins held.
1.1's ECO ran on it unchanged: 528 cells in the cones of the two points, no
hold buffer needed.

The grade laid out anew gave +29.1 ps by the router's timer. Laid out again
after the change to the flow's settings, which it overrides, its DEF was
byte-identical (0a829ebf).

1.3's edit list of the first layout named nets of the old netlist, so the
edit was written again from the new netlist and DEF: the reset copy
``_019023_``, the AGENT_ID read ``_045904_`` and the old D nets of the seven
bits. Three problems came up on the way:

- The scratch route stopped with no access point (DRT-0073) on two pins: the
  nearest old pin of the reset to group 72, an AO21 B pin shut in by its own
  old wiring, and the B pin of group 49's OR2. A ``tap`` line in the edit list
  now names the old pin that a group's route starts from.
- The final stage's check found two M3 minimum-area violations. Two old D
  nets ran up to M4 and back, and the cut left their V3 vias (held) with a bare
  M3 pad of 612 nm2 against 666 nm2. The cut now keeps the wire under such a
  via.
- ``access_rdata[0]`` lies on a path from ``rp_cpl_valid`` through the
  read-data mux, +83.9 ps on the grade by the router's timer:

  ======================================== ==============
  gate for ``access_rdata[0]``             router's slack
  ======================================== ==============
  XOR2 of group 49                         +3.4 ps
  NOR2 and INVx1 of group 49               +6.2 ps
  OR2 of group 48 (10.1 um away), kept     +14.2 ps
  ======================================== ==============

The edit in use has nine spares, 21 nets, 271 um of new wiring on M2 and M3,
36 V1 and 146 V2 vias and 46 pieces of old wiring cut, and the check of the
whole layout after the splice is clean. The scratch session reports 12
violations between tap pins' old wiring and new wires on the same pins, which
stand there as two nets.

The first sign-off of 1.1 failed its frozen check: its list of 1.0 cells that
the ECO sweeps named the cells of the first layout (55 names matched no
change, 45 cells removed). The list now holds the 45 names of the ECO stage's
own list, and 1.1 was signed off again.

Sign-off
--------

================================ ============= ============= ============= =============
figure                           1.0           1.1           1.2           1.3
================================ ============= ============= ============= =============
verdict                          PASS, 29      PASS, 30      PASS, 29      PASS, 30
setup, worst (ps)                +39.5         +33.8         +44.1         +28.4
hold, worst (ps)                 +10.0         +9.8          +9.7          +9.7
power (mW)                       66.24         66.26         73.50         73.50
drop VDD / VSS (%)               2.74 / 2.60   2.74 / 2.60   1.76 / 2.23   1.76 / 2.23
placed cells                     63,137        64,601        65,257        65,257
wire length (um)                 530,688       538,697       550,333       550,601
bench runs                       12            12            12            12
line / branch coverage (%)       99.7 / 99.1   99.7 / 99.1   99.7 / 99.1   99.7 / 99.1
mutants, all / control           30 / 17       30 / 17       30 / 17       30 / 17
================================ ============= ============= ============= =============

The verdicts count the checks that passed; the record check is not applicable
in a run that writes the record. The frozen check of 1.1 passed with 0 cells
moved, 1,509 added, 45 removed and 1,841 nets rerouted, and that of 1.3 with
no cell added, removed, resized or moved, every held layer unchanged and 21
nets rerouted. Both equivalence checks proved 198 outputs and 14,821
registers. The worst setup of 1.0 runs from the BIST active register to the
splitter's load tag, and that of 1.3 from ``rp_cpl_valid`` to
``access_rdata[0]``. From the 1.0 log::

  PASS  bench        16 of 16 items passed, 874 s
  PASS  mutants      2 of 2 items passed, 1949 s
  SIGNOFF PASS invalidation_agent: 29 passed; not applicable: frozen, antenna, levels, faults, record

Against the layouts of release-1.4.1:

================================ ============== ============== ============== ==============
figure                           1.0            1.1            1.2            1.3
================================ ============== ============== ============== ==============
setup, worst (ps)                +90.1 / +39.5  +92.0 / +33.8  +44.6 / +44.1  +44.6 / +28.4
hold, worst (ps)                 +8.9 / +10.0   +8.8 / +9.8    +10.2 / +9.7   +10.2 / +9.7
power (mW)                       66.28 / 66.24  66.29 / 66.26  73.61 / 73.50  73.61 / 73.50
wire length (um)                 525,755 /      532,571 /      557,991 /      558,203 /
                                 530,688        538,697        550,333        550,601
================================ ============== ============== ============== ==============

The own checks of 1.0, 1.1 and 1.2 passed on these layouts (scan flush of
all 16 chains, four-state controls, SLVT share of 1.75% in 1.0 and 5.58% in
1.2, clock tree, floorplan and scan; for 1.1 and 1.2 also no input-to-output
path, spares and the abstract's pins; for 1.2 the hand-off constraints at
1,000 ps). The races checks of the five releases passed (``make
races-checks``, 37 s), and 1.0's mutant proofs passed on the mended sources.
1.4's bench, coverage (99.7 / 93.9%) and mutants (30 and 18, the same two
survivors as lp-5) are unchanged by the stronger races run. Not run here:
the own checks of 1.3 and 1.4 and 1.4's whole sign-off, which the release run
makes.
