eco-1: the ECO of release 1.1 on the routed 1.0 layout
======================================================

Release 1.1 mends three faults of release 1.0 as one ECO on its routed
database: the snoop term of ``iommu_cmd_ready``, which never decided the value
but made the one path from an input to an output, the AGENT_ID that did not
tell the releases apart, and the lack of spare cells. ``make eco-final`` built
it in ``build/eco1`` from the 1.0 database that ``make`` builds in
``build/flow``, whose DEF is byte-identical to release-1.0's, with the
scripts of commit 2f80ecc. The whole
sign-off of the ECO's configuration ran on it with ``--record``, which wrote
the configuration's own rows into ``runs/signoff.csv``, and the own checks of
1.1 ran after it.

The change
----------

``eco/eco1/rtl.patch`` removes the term and sets AGENT_ID to 0x4941_0101, and
make applies it to a copy of ``rtl/`` with the bench and check patches. The copy
was synthesized by the 1.0 script into ``build/eco1/resynth``, which is the
sign-off's reference for equivalence. From that netlist ``eco/eco_cone.py``
took the fan-in cones of the two points in ``eco/eco1/points.txt``: the D pin
of ``u_register_file.access_rdata[0]``, the one register whose next state the
patch changes, and the output ``iommu_cmd_ready``, whose driving net also feeds
every register that reads the port's ready. The cones run back to registers,
macros and input ports, 475 cells with 784 leaves. The read value's bit 0 is
most of it, since STATUS.idle in the same word reads the port valids and the
idle state of every unit.

``eco/eco_route.tcl`` then worked on the routed 1.0 database in one session:

===================================================== ===============================
step                                                  result
===================================================== ===============================
fill taken out                                        all fill cells
cone cells created under new names, leaves joined     475 cells
D pin and the output's driving net moved to the cones 2 points
logic with no load left, swept back to registers      55 cells
spare groups created at the planned points            81 x 12 = 972 cells
new cells legalized, every 1.0 cell locked            1,447 cells
slew repair of new cells, 1.0 cells held              2 resized, 2 buffers
setup repair of new cells, 1.0 cells held             48 resized, 4 buffers in, 2 out
nets whose pins changed or moved, wires destroyed     1,444
detailed route                                        0 violations
===================================================== ===============================

Placed where the cones' pins pull them, the new cells of the read value's
cone spanned from the west edge to the register file, and the path from
``iommu_snoop_valid`` through STATUS.idle to ``access_rdata[0]`` missed setup
by 328 ps in a first trial without repair. Sizing and buffering the new cells
alone, with every 1.0 cell held by dont_touch, met it: the flow's own timing
after the ECO route read +55.8 ps setup and +11.7 ps hold, against +50.7 ps
and +12.2 ps for 1.0 at the same point (its worst was the arc that the ECO
removes). ``eco/eco_hold.tcl`` repaired hold on the extracted layout at the
12 ps margin, again with the 1.0 cells held, which added 6 buffers on 2
endpoints and rerouted 12 nets, then filled the rows again and wrote the final
database. Both stages together take under three minutes on eight threads. A
second build from an empty folder gave a byte-identical DEF and netlist; the
GDS differs only in its time stamps.

Sign-off of the ECO
-------------------

``signoff run signoff/invalidation_agent_eco1.toml --record -v`` took 56
minutes on eight pinned cores, beside a sign-off of the 1.0 configuration on
the other seven. Its configuration includes the ECO's locked limits, equal to
those of 1.0. The verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 124 s
  PASS  design       14 of 14 items passed, 144 s
  PASS  structure    7 of 7 items passed, 151 s
  PASS  frozen       6 of 6 items passed, 420 s
  PASS  equiv        6 of 6 items passed, 512 s
  PASS  placement    4 of 4 items passed, 1082 s
  PASS  lvs          7 of 7 items passed, 1178 s
  PASS  crossings    11 of 11 items passed, 1203 s
  PASS  grid         7 of 7 items passed, 1442 s
  PASS  bench        15 of 15 items passed, 1566 s
  PASS  coverage     4 of 4 items passed, 1638 s
  PASS  electrical   19 of 19 items passed, 1732 s
  PASS  parasitics   3 of 3 items passed, 1736 s
  PASS  slack        66 of 66 items passed, 1744 s
  PASS  corners      14 of 14 items passed, 1744 s
  PASS  power        4 of 4 items passed, 1869 s
  PASS  rtl          7 of 7 items passed, 1950 s
  PASS  gatesim      22 of 22 items passed, 2324 s
  PASS  ir           2 of 2 items passed, 2458 s
  PASS  macros       23 of 23 items passed, 2837 s
  PASS  drc          3 of 3 items passed, 3010 s
  PASS  routing      6 of 6 items passed, 3130 s
  PASS  mutants      2 of 2 items passed, 3310 s
  PASS  exceptions   3 of 3 items passed, 3322 s
  PASS  constrained  26 of 26 items passed, 3323 s
  PASS  clocks       21 of 21 items passed, 3323 s
  PASS  sdc          30 of 30 items passed, 3324 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS invalidation_agent_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the final DEF with the 1.0 DEF that ``make`` builds:
no port, pin, pin order or outline changed, and no 1.0 cell moved. The 55
removals are the swept cells, listed under ``except`` with their reason. The
fill that the ECO took out and put back is not counted as a change, so it
needs no entry (a ``FILLER_*`` entry failed a first run as matching nothing).
Equivalence with the patched copy's synthesis proved all 198 outputs and the
next state of all 14,812 registers, and the spare flops, which hold no state
that any output reads, are not among them. The goals of the configuration:

============== ======= ===========================================================
figure         value   what it counts
============== ======= ===========================================================
cells_moved    0       1.0 cells whose place changed (goal: at most 0)
cells_added    1,447   469 cone cells after repair, 972 spares, 6 hold buffers
cells_removed  55      the swept cells
cells_resized  0       1.0 cells with another master
nets_rerouted  1,728   nets whose wires differ from 1.0, as the sign-off counts them
============== ======= ===========================================================

The ECO stage itself counted 1,444 nets whose wires it destroyed and 12 more in
the hold repair. The sign-off's count is higher because it also counts the
neighbours that the router moved.

Worst slack by mode, corner and check, before (release-1.0) and after (this
run), from the two reports by ``scripts/slack_table.py``:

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

Setup at the slow corner moved from +90.1 to +92.0 ps, because the worst path
of 1.0, the arc from ``iommu_snoop_valid`` to ``iommu_cmd_ready``, is gone.
The output paths gain most: in func the worst output setup at the fast corner
is now ``rp_cpl_ready`` at +294.1 ps against the arc's +140.7 ps, and in
shift the arc no longer binds the outputs at all. The mbist output setup at
the slow corner fell from +160.3 to +138.8 ps, since ``rp_desc_valid``'s
register now also feeds the new cone of the status word. Hold at the fast
corner is +9.0 ps in func and mbist and +8.8 ps in shift, against +8.9 and
+9.7 ps for 1.0. The other figures of the record: cell area 10,594.8 um2
(10,446.9), wire 532,571 um (525,755), power 66.29 mW (66.28), static drop
2.76% and 2.59% (the same), synthesis of the patched copy 57,815 cells
(57,771).

Own checks of 1.1
-----------------

``make eco-checks`` after the sign-off::

  chain 15: length 926, not inverting, 257 bits checked, 0 wrong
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

The four-state run took the patched sources and the patched check bench, which
expects AGENT_ID 0x4941_0101. The floorplan check is not run on 1.1: it reads
the floorplan stage's DEF, which the ECO does not make, and the frozen check
above holds the floorplan, pins and outline of 1.0. ``make eco-selftests``
showed each new check failing on a bad input: the paths check found 4 paths on
the 1.0 layout (``iommu_snoop_valid`` to ``iommu_cmd_ready`` in func and shift
at both corners, none in mbist, where BIST holds the output low) and stopped
in all six sessions without parasitics; the spare check caught six removed
groups (a register 34.4 um from a group), a spare in a macro halo and a
component line it could not read; the views check caught a pin moved by 36 nm,
a pin taken out, an abstract without a macro and the arc in the 1.0 model.

``make eco-handoff-compare`` timed 24 ports of the 1.1 models against the
routed block: the largest difference is 0.7 ps at the slow corner and 0.6 ps
at the fast one, as for 1.0 (run views-2), and the arc row of 1.0 has no
counterpart. ``iommu_cmd_ready``'s clock-to-output is 603.5 / 604.2 ps (flat /
model) at the slow corner and 320.1 / 320.4 ps at the fast one, against 647.5
/ 648.1 and 339.0 / 339.5 ps in 1.0.

Not checked
-----------

- The bench cannot tell 1.0 from 1.1 at the command port, because the removed
  term never decided; only the timing checks above show the change. The bench
  does check the new AGENT_ID.
- The spare cells are not simulated. Their inputs are tied, their outputs open,
  and LVS and the netlist checks of the sign-off cover them as cells.

