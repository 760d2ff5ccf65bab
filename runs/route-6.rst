route-6: hold repair on the routed layout
=========================================

Route-5 met hold at the fast corner by +4.6 ps in func and +4.8 ps in mbist
and shift. Hold repair ran last on global routes with a 12 ps margin, and the
routed wires read up to 7 ps less than those estimates (runs/hold-1.rst). A
die that times the block flat, with its own clock tree at the block's clock
pins, can read a few ps less hold inside the block than the block alone, so we
wanted the margin back on the routed layout.

The flow now has a stage after detailed routing, ``flow/hold_eco.tcl``. It
reads the routed database with its extracted parasitics, takes the fill out,
and repairs hold at the 12 ps margin in func and shift at both corners, padding
only the ends under the margin. Every cell that was there before is locked
while the new ones are placed, and only the nets at new or resized cells are
routed again. Fill goes back in, and the stage writes the final database, DEF,
netlist and parasitics that the detailed route wrote before. The repair found
53 ends under the margin in its scenes, resized 27 cells and put in 30 hold
buffers, and 114 nets were routed again. The flow's own timing on extracted
wires, in ps:

================ ================ ================
stage            worst setup      worst hold
================ ================ ================
detailed route   +50.66           +6.78
hold repair      +50.66           +11.92
================ ================ ================

The router finished the 114 nets in two passes with no violation left, and
the antenna check found none. The stage took under a minute. Route-6 was built
from the RTL in ``build/rel1`` on eight threads (``make flow-final handoff``,
6 min in all), and its final DEF is byte-identical to the same stage run on a
copy of route-5's database, so the repair repeats exactly.

Judged with ``signoff run --only
slack,placement,power,routing,constrained,exceptions --record`` on
``build/rel1``, which wrote the figures that ``runs/signoff.csv`` now holds.
Slack in ps, the worst of the register and port checks of each kind:

======= ====== ============ ============ ============ ============
mode    corner setup, r5    setup, r6    hold, r5     hold, r6
======= ====== ============ ============ ============ ============
func    SS            +90.1        +90.1        +21.9        +29.9
func    TT           +123.2       +123.2        +13.4        +19.0
func    FF           +140.7       +140.7         +4.6         +8.9
mbist   SS           +101.2       +101.2        +29.9        +29.9
mbist   TT           +259.6       +259.6        +16.0        +19.0
mbist   FF           +314.3       +314.3         +4.8         +8.9
shift   SS          +1867.9      +1867.9        +21.8        +29.9
shift   TT          +1901.0      +1901.0        +14.2        +19.0
shift   FF          +1918.5      +1918.5         +4.8         +9.7
======= ====== ============ ============ ============ ============

Setup did not move at any corner. The route-5 figures are those of hold-1's
fix7 column.

The worst hold end is now ``command_word[16]`` of the intake, behind the input
port ``iommu_cmd_data[16]`` (func and mbist, FF). Its input has no delay
outside at hold, as the port budget gives it. Sign-off reads it 3 ps below the
flow's own 11.9 ps.

================================= ================ ================
figure                            route-5          route-6
================================= ================ ================
hold buffers                      1,185            1,214
standard cells, routed            63,684           63,714
cell area (um2)                   10,444           10,446.9
wire length (um)                  525,727          525,755
power, workload at TT (mW)        66.27            66.28
================================= ================ ================

The record run passed all six checks (38 min on eight threads)::

  PASS  placement    4 of 4 items passed, 109 s
  PASS  slack        66 of 66 items passed, 865 s
  PASS  power        4 of 4 items passed, 1011 s
  PASS  routing      6 of 6 items passed, 1586 s
  PASS  exceptions   3 of 3 items passed, 2274 s
  PASS  constrained  26 of 26 items passed, 2275 s

Not run in this record: the other sign-off checks and the project's own
checks, which the whole sign-off of the release runs on the same flow.
