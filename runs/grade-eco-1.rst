grade-eco-1: release 1.3 in metal and vias on the grade's routed layout
=========================================================================

Release 1.3 sets TIMEOUT's reset value to 0x471C and AGENT_ID to 0x49410103
on the grade's routed layout, with nine of its spare cells and new wiring on
M2 and M3 alone. ``make grade-eco-final`` built it in ``build/grade_eco1`` from
the grade's final database, whose DEF is byte-identical to release-1.2's, and
``make grade-eco-handoff`` wrote its hand-off. The stage's scripts are those
of commit 94a1ebe, run before that commit was made. Two whole sign-offs of 1.3's configuration ran on the
layout: the first without ``--record``, the second with it, which wrote the
configuration's rows into ``runs/signoff.csv``.

The edit
--------

The seven register bits, the spares that make their new functions and the
reasons are in the plan (section Release 1.3, a revision in metal) and in
``grade/eco1/edits.txt``, 43 edits (9 new nets and 34 pins moved). Before the OR for ``access_rdata[0]`` was
placed, the router's timer read +106.1 ps of setup at that register on the
grade at the slow corner, so the OR went next to the register.

=============================================== ======================================
step                                            result
=============================================== ======================================
pins moved between nets                         34, on 21 nets (9 of them new)
old wiring cut from pins that left a net        71 pieces, on V1, M2, V2 and M3 only
scratch route of the 18 routed nets, M2 and M3  220 um of wire, 35 V1 and 129 V2 vias
splice, every touched net connected             21 nets
whole layout against the router's rules         0 violations
final DEF against the spliced DEF               66,044 nets equal
=============================================== ======================================

The scratch session reported 6 violations, all between a tap pin's old
wiring, which stands in the scratch DEF as another net, and the new wire on
the same pin. The check of the whole layout after the splice, where both are
one net, found none. The stage takes under two minutes on eight threads.

The first version of the final stage read the spliced DEF into a new
database. Its DEF was the same, but the pins of its abstract came out in
another order (VDD and VSS first), which the views check failed. The final
stage now applies the edit as commands on the grade's database, and the
hand-off LEF of 1.3 is byte-identical to 1.2's.

Sign-off
--------

Both runs read the same final DEF (sha256 44683a473db1c244). The first ran
every check and failed only the record check, since 1.3 had no rows yet::

  PASS  equiv        6 of 6 items passed, 282 s
  PASS  frozen       18 of 18 items passed, 290 s
  PASS  lvs          7 of 7 items passed, 537 s
  PASS  slack        66 of 66 items passed, 805 s
  PASS  drc          3 of 3 items passed, 1830 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL invalidation_agent_1ghz_eco1 (not signed off): 30 passed; failed: record

The frozen check, from its log::

  pass base_layers: 0 changes
  pass clock_tree: 0 changes
  pass layer/V3: 0 changes
  ...
  pass layer/M9: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21

The second run, with ``--record``, is the one whose figures stand below. The
edit left every figure of the grade as it was, to the 0.1 ps and 0.1 mW that
the table gives; the changed paths have slack to spare (``access_rdata[0]``
+53.3 ps by the router's timer). From its log::

  PASS  frozen       18 of 18 items passed, 267 s
  PASS  equiv        6 of 6 items passed, 378 s
          pass outputs: 198 of 198 outputs proved equal to the synthesised netlist
          pass registers: 14812 of 14812 registers' next states proved equal to the synthesised netlist
  PASS  bench        15 of 15 items passed, 957 s
  PASS  slack        66 of 66 items passed, 1010 s
  PASS  ir           2 of 2 items passed, 1548 s
          pass drop/VDD: 1.755 % (at most 3), 12.3 mV at g_cursor_ram[3].u_ram.u_macro (126.601, 95.472)
          pass drop/VSS: 2.2259 % (at most 3), 15.6 mV at g_cursor_ram[2].u_ram.u_macro (126.601, 85.104)
  PASS  drc          3 of 3 items passed, 1655 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS invalidation_agent_1ghz_eco1: 30 passed; not applicable: antenna, levels, faults, record

================================ ================ ================
figure                           1.2              1.3
================================ ================ ================
setup, slow corner               +44.6 ps         +44.6 ps
hold, fast corner                +10.2 ps         +10.2 ps
static drop, VDD and VSS         1.76%, 2.23%     1.76%, 2.23%
power, sustained workload        73.6 mW          73.6 mW
cells added, removed, resized,   (new layout)     0, 0, 0, 0
moved
nets rerouted                    (new layout)     21
spares used                      none             9
================================ ================ ================

The GDS comparison (``scripts/mask_compare.py``) found M2, V1, V2 and M3
changed and every other layer the same, M1 and the base layers among them::

  20/0 M2
  21/0 V1
  25/0 V2
  30/0 M3
  fill: no metal fill in either file, filler cells 534312 in the start and 534312 in the final
  mask compare: PASS, 4 layers changed, none of them base, fill, M1, V0 or held

Not checked here: the bench cannot reach a timeout at the reset value (18.6
million cycles), so the reference model's reset value is not exercised, and
the timeout itself is checked at reset by reads of TIMEOUT only.

The own checks of 1.3 (``make grade-eco-checks``) passed on this layout, and
its log names the databases read: scan flush through the 16 chains, control
outputs known after reset with 1.3's four-state bench, SLVT share 5.44%, clock
skew at the port registers, the floorplan and scan check on the grade's
placed DEF, no path from an input to an output, spare cover by the 975 unused
spares (farthest register or gate 17.96 um), LEF pins and outline equal to
1.2's, the hand-off SDCs at 1,000 ps, and the GDS comparison. ``make
grade-eco-selftests`` showed the splice failing on an open net, the final
stage stopping on a short between two nets, the four-state bench failing on
the grade's sources, and the spare and mask checks failing on their damaged
copies.
